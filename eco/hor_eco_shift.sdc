# ----------------------------------------------------------------
# hor_eco_shift.sdc    Scan shift mode constraints of the late change
# ----------------------------------------------------------------

# The late change leaves every scan shift budget at 4 ns, so the base
# revision's shift constraints serve unchanged.
source constraints/hor_shift.sdc
