#!/usr/bin/env python3
# ----------------------------------------------------------------
# break_sdc_views.py    Broken copies of the SDC views
# ----------------------------------------------------------------

import os
import re
import shutil
import sys

views, out = sys.argv[1], sys.argv[2]
func = open(os.path.join(views, "hor_func.sdc")).read()
shift = open(os.path.join(views, "hor_shift.sdc")).read()
without_drivers = re.sub(r"^set_driving_cell .*\n", "", func, flags=re.M)

# Each case: folder name and its SDC files
cases = {
    "functional_only": {"hor.sdc": without_drivers},
    "no_driving_cell": {"hor_func.sdc": without_drivers, "hor_shift.sdc": shift},
    "shift_as_func": {"hor_func.sdc": func, "hor_shift.sdc": func},
    "hresetn_open": {"hor_func.sdc": re.sub(r"^set_input_delay .*\{hresetn\}\]\n", "", func, flags=re.M),
                     "hor_shift.sdc": shift},
}

shutil.rmtree(out, ignore_errors=True)
for name, files in cases.items():
    folder = os.path.join(out, name)
    os.makedirs(folder)
    shutil.copy(os.path.join(views, "hor.v"), folder)
    for file, text in files.items():
        open(os.path.join(folder, file), "w").write(text)
    print(folder)
