# ----------------------------------------------------------------
# hor_metal.toml    Sign-off of the base revision's metal-only change
# ----------------------------------------------------------------

include = "signoff/hor_metal.limits.toml"
name    = "hor_metal"
design  = "eco/metal/design.json"
patience = 4

[files]
synth = "build/metal/synth/hor.v"
odb   = "build/metal/base/final/hor.odb"
gds   = "build/metal/base/final/hor.gds"

# ------------------------------------------------------------------
# Frozen base layers
# ------------------------------------------------------------------

[frozen]
start  = "build/flow/final/hor.odb"
keep   = ["base_layers", "clock_tree", "ports", "pins", "pin_order", "outline"]
reason = "the change of function is made in the metal layers alone, with spare cells of the base revision"

# ------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/hor_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/hor_shift.sdc"]

# ------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------

[[macro]]
name  = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]

[[macro]]
name  = "fakeram7_64x256"
model = ["macros/fakeram7_64x256.v"]

[[macro]]
name  = "fakeram_32x46"
model = ["macros/fakeram_32x46.v"]

# ------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["hit_data[43]", "hit_data[44]", "hit_data[45]", "hit_data[46]", "hit_data[47]",
          "hit_data[60]", "hit_data[61]", "hit_data[62]", "hit_data[63]"]
reason = "a 42-bit base plus a 16-bit offset never reaches bit 43, and hit bits 63:60 are defined as zero"

[[allow]]
what   = "unread_input"
names  = ["desc_data[21]", "htrans[0]"]
reason = "reserved descriptor bit; AHB-Lite SEQ and NONSEQ are served alike, so only htrans[1] is decoded"

[[allow]]
what   = "unread_input"
names  = ["hwdata[4]", "hwdata[5]", "hwdata[6]", "hwdata[7]", "hwdata[8]", "hwdata[9]", "hwdata[10]", "hwdata[11]", "hwdata[12]", "hwdata[13]", "hwdata[14]", "hwdata[15]", "hwdata[16]", "hwdata[17]", "hwdata[18]", "hwdata[19]", "hwdata[20]", "hwdata[21]", "hwdata[22]", "hwdata[23]", "hwdata[24]", "hwdata[25]", "hwdata[26]", "hwdata[27]", "hwdata[28]", "hwdata[29]", "hwdata[30]", "hwdata[31]"]
reason = "no register has a field above bit 3"

# Record bits 31:22 and 61:37 of each lane are reserved and ignored.
[[allow]]
what   = "unread_input"
names  = [
    "rec_data[22]", "rec_data[23]", "rec_data[24]", "rec_data[25]", "rec_data[26]", "rec_data[27]", "rec_data[28]", "rec_data[29]",
    "rec_data[30]", "rec_data[31]", "rec_data[37]", "rec_data[38]", "rec_data[39]", "rec_data[40]", "rec_data[41]", "rec_data[42]",
    "rec_data[43]", "rec_data[44]", "rec_data[45]", "rec_data[46]", "rec_data[47]", "rec_data[48]", "rec_data[49]", "rec_data[50]",
    "rec_data[51]", "rec_data[52]", "rec_data[53]", "rec_data[54]", "rec_data[55]", "rec_data[56]", "rec_data[57]", "rec_data[58]",
    "rec_data[59]", "rec_data[60]", "rec_data[61]", "rec_data[86]", "rec_data[87]", "rec_data[88]", "rec_data[89]", "rec_data[90]",
    "rec_data[91]", "rec_data[92]", "rec_data[93]", "rec_data[94]", "rec_data[95]", "rec_data[101]", "rec_data[102]", "rec_data[103]",
    "rec_data[104]", "rec_data[105]", "rec_data[106]", "rec_data[107]", "rec_data[108]", "rec_data[109]", "rec_data[110]", "rec_data[111]",
    "rec_data[112]", "rec_data[113]", "rec_data[114]", "rec_data[115]", "rec_data[116]", "rec_data[117]", "rec_data[118]", "rec_data[119]",
    "rec_data[120]", "rec_data[121]", "rec_data[122]", "rec_data[123]", "rec_data[124]", "rec_data[125]", "rec_data[150]", "rec_data[151]",
    "rec_data[152]", "rec_data[153]", "rec_data[154]", "rec_data[155]", "rec_data[156]", "rec_data[157]", "rec_data[158]", "rec_data[159]",
    "rec_data[165]", "rec_data[166]", "rec_data[167]", "rec_data[168]", "rec_data[169]", "rec_data[170]", "rec_data[171]", "rec_data[172]",
    "rec_data[173]", "rec_data[174]", "rec_data[175]", "rec_data[176]", "rec_data[177]", "rec_data[178]", "rec_data[179]", "rec_data[180]",
    "rec_data[181]", "rec_data[182]", "rec_data[183]", "rec_data[184]", "rec_data[185]", "rec_data[186]", "rec_data[187]", "rec_data[188]",
    "rec_data[189]", "rec_data[214]", "rec_data[215]", "rec_data[216]", "rec_data[217]", "rec_data[218]", "rec_data[219]", "rec_data[220]",
    "rec_data[221]", "rec_data[222]", "rec_data[223]", "rec_data[229]", "rec_data[230]", "rec_data[231]", "rec_data[232]", "rec_data[233]",
    "rec_data[234]", "rec_data[235]", "rec_data[236]", "rec_data[237]", "rec_data[238]", "rec_data[239]", "rec_data[240]", "rec_data[241]",
    "rec_data[242]", "rec_data[243]", "rec_data[244]", "rec_data[245]", "rec_data[246]", "rec_data[247]", "rec_data[248]", "rec_data[249]",
    "rec_data[250]", "rec_data[251]", "rec_data[252]", "rec_data[253]", "rec_data[278]", "rec_data[279]", "rec_data[280]", "rec_data[281]",
    "rec_data[282]", "rec_data[283]", "rec_data[284]", "rec_data[285]", "rec_data[286]", "rec_data[287]", "rec_data[293]", "rec_data[294]",
    "rec_data[295]", "rec_data[296]", "rec_data[297]", "rec_data[298]", "rec_data[299]", "rec_data[300]", "rec_data[301]", "rec_data[302]",
    "rec_data[303]", "rec_data[304]", "rec_data[305]", "rec_data[306]", "rec_data[307]", "rec_data[308]", "rec_data[309]", "rec_data[310]",
    "rec_data[311]", "rec_data[312]", "rec_data[313]", "rec_data[314]", "rec_data[315]", "rec_data[316]", "rec_data[317]", "rec_data[342]",
    "rec_data[343]", "rec_data[344]", "rec_data[345]", "rec_data[346]", "rec_data[347]", "rec_data[348]", "rec_data[349]", "rec_data[350]",
    "rec_data[351]", "rec_data[357]", "rec_data[358]", "rec_data[359]", "rec_data[360]", "rec_data[361]", "rec_data[362]", "rec_data[363]",
    "rec_data[364]", "rec_data[365]", "rec_data[366]", "rec_data[367]", "rec_data[368]", "rec_data[369]", "rec_data[370]", "rec_data[371]",
    "rec_data[372]", "rec_data[373]", "rec_data[374]", "rec_data[375]", "rec_data[376]", "rec_data[377]", "rec_data[378]", "rec_data[379]",
    "rec_data[380]", "rec_data[381]", "rec_data[406]", "rec_data[407]", "rec_data[408]", "rec_data[409]", "rec_data[410]", "rec_data[411]",
    "rec_data[412]", "rec_data[413]", "rec_data[414]", "rec_data[415]", "rec_data[421]", "rec_data[422]", "rec_data[423]", "rec_data[424]",
    "rec_data[425]", "rec_data[426]", "rec_data[427]", "rec_data[428]", "rec_data[429]", "rec_data[430]", "rec_data[431]", "rec_data[432]",
    "rec_data[433]", "rec_data[434]", "rec_data[435]", "rec_data[436]", "rec_data[437]", "rec_data[438]", "rec_data[439]", "rec_data[440]",
    "rec_data[441]", "rec_data[442]", "rec_data[443]", "rec_data[444]", "rec_data[445]", "rec_data[470]", "rec_data[471]", "rec_data[472]",
    "rec_data[473]", "rec_data[474]", "rec_data[475]", "rec_data[476]", "rec_data[477]", "rec_data[478]", "rec_data[479]", "rec_data[485]",
    "rec_data[486]", "rec_data[487]", "rec_data[488]", "rec_data[489]", "rec_data[490]", "rec_data[491]", "rec_data[492]", "rec_data[493]",
    "rec_data[494]", "rec_data[495]", "rec_data[496]", "rec_data[497]", "rec_data[498]", "rec_data[499]", "rec_data[500]", "rec_data[501]",
    "rec_data[502]", "rec_data[503]", "rec_data[504]", "rec_data[505]", "rec_data[506]", "rec_data[507]", "rec_data[508]", "rec_data[509]",
    "rec_data[534]", "rec_data[535]", "rec_data[536]", "rec_data[537]", "rec_data[538]", "rec_data[539]", "rec_data[540]", "rec_data[541]",
    "rec_data[542]", "rec_data[543]", "rec_data[549]", "rec_data[550]", "rec_data[551]", "rec_data[552]", "rec_data[553]", "rec_data[554]",
    "rec_data[555]", "rec_data[556]", "rec_data[557]", "rec_data[558]", "rec_data[559]", "rec_data[560]", "rec_data[561]", "rec_data[562]",
    "rec_data[563]", "rec_data[564]", "rec_data[565]", "rec_data[566]", "rec_data[567]", "rec_data[568]", "rec_data[569]", "rec_data[570]",
    "rec_data[571]", "rec_data[572]", "rec_data[573]", "rec_data[598]", "rec_data[599]", "rec_data[600]", "rec_data[601]", "rec_data[602]",
    "rec_data[603]", "rec_data[604]", "rec_data[605]", "rec_data[606]", "rec_data[607]", "rec_data[613]", "rec_data[614]", "rec_data[615]",
    "rec_data[616]", "rec_data[617]", "rec_data[618]", "rec_data[619]", "rec_data[620]", "rec_data[621]", "rec_data[622]", "rec_data[623]",
    "rec_data[624]", "rec_data[625]", "rec_data[626]", "rec_data[627]", "rec_data[628]", "rec_data[629]", "rec_data[630]", "rec_data[631]",
    "rec_data[632]", "rec_data[633]", "rec_data[634]", "rec_data[635]", "rec_data[636]", "rec_data[637]", "rec_data[662]", "rec_data[663]",
    "rec_data[664]", "rec_data[665]", "rec_data[666]", "rec_data[667]", "rec_data[668]", "rec_data[669]", "rec_data[670]", "rec_data[671]",
    "rec_data[677]", "rec_data[678]", "rec_data[679]", "rec_data[680]", "rec_data[681]", "rec_data[682]", "rec_data[683]", "rec_data[684]",
    "rec_data[685]", "rec_data[686]", "rec_data[687]", "rec_data[688]", "rec_data[689]", "rec_data[690]", "rec_data[691]", "rec_data[692]",
    "rec_data[693]", "rec_data[694]", "rec_data[695]", "rec_data[696]", "rec_data[697]", "rec_data[698]", "rec_data[699]", "rec_data[700]",
    "rec_data[701]", "rec_data[726]", "rec_data[727]", "rec_data[728]", "rec_data[729]", "rec_data[730]", "rec_data[731]", "rec_data[732]",
    "rec_data[733]", "rec_data[734]", "rec_data[735]", "rec_data[741]", "rec_data[742]", "rec_data[743]", "rec_data[744]", "rec_data[745]",
    "rec_data[746]", "rec_data[747]", "rec_data[748]", "rec_data[749]", "rec_data[750]", "rec_data[751]", "rec_data[752]", "rec_data[753]",
    "rec_data[754]", "rec_data[755]", "rec_data[756]", "rec_data[757]", "rec_data[758]", "rec_data[759]", "rec_data[760]", "rec_data[761]",
    "rec_data[762]", "rec_data[763]", "rec_data[764]", "rec_data[765]", "rec_data[790]", "rec_data[791]", "rec_data[792]", "rec_data[793]",
    "rec_data[794]", "rec_data[795]", "rec_data[796]", "rec_data[797]", "rec_data[798]", "rec_data[799]", "rec_data[805]", "rec_data[806]",
    "rec_data[807]", "rec_data[808]", "rec_data[809]", "rec_data[810]", "rec_data[811]", "rec_data[812]", "rec_data[813]", "rec_data[814]",
    "rec_data[815]", "rec_data[816]", "rec_data[817]", "rec_data[818]", "rec_data[819]", "rec_data[820]", "rec_data[821]", "rec_data[822]",
    "rec_data[823]", "rec_data[824]", "rec_data[825]", "rec_data[826]", "rec_data[827]", "rec_data[828]", "rec_data[829]", "rec_data[854]",
    "rec_data[855]", "rec_data[856]", "rec_data[857]", "rec_data[858]", "rec_data[859]", "rec_data[860]", "rec_data[861]", "rec_data[862]",
    "rec_data[863]", "rec_data[869]", "rec_data[870]", "rec_data[871]", "rec_data[872]", "rec_data[873]", "rec_data[874]", "rec_data[875]",
    "rec_data[876]", "rec_data[877]", "rec_data[878]", "rec_data[879]", "rec_data[880]", "rec_data[881]", "rec_data[882]", "rec_data[883]",
    "rec_data[884]", "rec_data[885]", "rec_data[886]", "rec_data[887]", "rec_data[888]", "rec_data[889]", "rec_data[890]", "rec_data[891]",
    "rec_data[892]", "rec_data[893]", "rec_data[918]", "rec_data[919]", "rec_data[920]", "rec_data[921]", "rec_data[922]", "rec_data[923]",
    "rec_data[924]", "rec_data[925]", "rec_data[926]", "rec_data[927]", "rec_data[933]", "rec_data[934]", "rec_data[935]", "rec_data[936]",
    "rec_data[937]", "rec_data[938]", "rec_data[939]", "rec_data[940]", "rec_data[941]", "rec_data[942]", "rec_data[943]", "rec_data[944]",
    "rec_data[945]", "rec_data[946]", "rec_data[947]", "rec_data[948]", "rec_data[949]", "rec_data[950]", "rec_data[951]", "rec_data[952]",
    "rec_data[953]", "rec_data[954]", "rec_data[955]", "rec_data[956]", "rec_data[957]", "rec_data[982]", "rec_data[983]", "rec_data[984]",
    "rec_data[985]", "rec_data[986]", "rec_data[987]", "rec_data[988]", "rec_data[989]", "rec_data[990]", "rec_data[991]", "rec_data[997]",
    "rec_data[998]", "rec_data[999]", "rec_data[1000]", "rec_data[1001]", "rec_data[1002]", "rec_data[1003]", "rec_data[1004]", "rec_data[1005]",
    "rec_data[1006]", "rec_data[1007]", "rec_data[1008]", "rec_data[1009]", "rec_data[1010]", "rec_data[1011]", "rec_data[1012]", "rec_data[1013]",
    "rec_data[1014]", "rec_data[1015]", "rec_data[1016]", "rec_data[1017]", "rec_data[1018]", "rec_data[1019]", "rec_data[1020]", "rec_data[1021]",
]
reason = "reserved record bits of every lane"

# ------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["core_rst_n"]
to     = ["u_core_reset_sync.first_stage_reg", "u_core_reset_sync.second_stage_reg",
          "u_port_reset_sync.first_stage_reg", "u_port_reset_sync.second_stage_reg"]
reason = "core reset, asserted asynchronously and released through the reset synchronizers of the core and of the port gating"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ctrl.u_ahb.bridge_request_reg", "u_ctrl.u_core.acknowledge_reg", "u_ctrl.u_core.core_active_reg"]
reason = "four-phase bridge request and acknowledge, and the core reset state seen from hclk"

[[crossing]]
scheme = "qualified"
from   = ["u_ctrl.u_ahb.bridge_address[*]_reg", "u_ctrl.u_ahb.bridge_write_data[*]_reg", "u_ctrl.u_ahb.bridge_write_reg"]
reason = "bridge address, write flag and write data are loaded before the request rises and held until the handshake ends"

[[crossing]]
scheme = "qualified"
from   = ["u_ctrl.u_core.read_data[*]_reg"]
to     = ["u_ctrl.u_ahb.hrdata[*]_reg"]
reason = "read data is loaded before the acknowledge rises and held until the handshake ends"

# ------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops replace the plain flops and the chains are stitched after placement"

# ------------------------------------------------------------------
# Power
# ------------------------------------------------------------------

# The sources are generated by scripts/ir_sources.tcl from the power grid:
# a point on each M7 strap at every M8 strap of the parent, 21.6 um apart.
[power]
workload = "test=workload"
mode     = "func"
sources.VDD = [["M7", 166.136, 10.800], ["M7", 166.136, 32.400], ["M7", 166.136, 54.000], ["M7", 166.136, 75.600], ["M7", 166.136, 97.200], ["M7", 155.336, 10.800], ["M7", 155.336, 32.400], ["M7", 155.336, 54.000], ["M7", 155.336, 75.600], ["M7", 155.336, 97.200], ["M7", 144.536, 10.800], ["M7", 144.536, 32.400], ["M7", 144.536, 54.000], ["M7", 144.536, 75.600], ["M7", 144.536, 97.200], ["M7", 133.736, 10.800], ["M7", 133.736, 32.400], ["M7", 133.736, 54.000], ["M7", 133.736, 75.600], ["M7", 133.736, 97.200], ["M7", 122.936, 10.800], ["M7", 122.936, 32.400], ["M7", 122.936, 54.000], ["M7", 122.936, 75.600], ["M7", 122.936, 97.200], ["M7", 112.136, 10.800], ["M7", 112.136, 32.400], ["M7", 112.136, 54.000], ["M7", 112.136, 75.600], ["M7", 112.136, 97.200], ["M7", 101.336, 10.800], ["M7", 101.336, 32.400], ["M7", 101.336, 54.000], ["M7", 101.336, 75.600], ["M7", 101.336, 97.200], ["M7", 101.336, 118.800], ["M7", 101.336, 140.400], ["M7", 101.336, 162.000], ["M7", 90.536, 10.800], ["M7", 90.536, 32.400], ["M7", 90.536, 54.000], ["M7", 90.536, 75.600], ["M7", 90.536, 97.200], ["M7", 90.536, 118.800], ["M7", 90.536, 140.400], ["M7", 90.536, 162.000], ["M7", 79.736, 10.800], ["M7", 79.736, 32.400], ["M7", 79.736, 54.000], ["M7", 79.736, 75.600], ["M7", 79.736, 97.200], ["M7", 79.736, 118.800], ["M7", 79.736, 140.400], ["M7", 79.736, 162.000], ["M7", 68.936, 10.800], ["M7", 68.936, 32.400], ["M7", 68.936, 54.000], ["M7", 68.936, 75.600], ["M7", 68.936, 97.200], ["M7", 68.936, 118.800], ["M7", 68.936, 140.400], ["M7", 68.936, 162.000], ["M7", 58.136, 10.800], ["M7", 58.136, 32.400], ["M7", 58.136, 54.000], ["M7", 58.136, 75.600], ["M7", 58.136, 97.200], ["M7", 58.136, 118.800], ["M7", 58.136, 140.400], ["M7", 58.136, 162.000], ["M7", 47.336, 10.800], ["M7", 47.336, 32.400], ["M7", 47.336, 54.000], ["M7", 47.336, 75.600], ["M7", 47.336, 97.200], ["M7", 47.336, 118.800], ["M7", 47.336, 140.400], ["M7", 47.336, 162.000], ["M7", 36.536, 10.800], ["M7", 36.536, 32.400], ["M7", 36.536, 54.000], ["M7", 36.536, 75.600], ["M7", 36.536, 97.200], ["M7", 36.536, 118.800], ["M7", 36.536, 140.400], ["M7", 36.536, 162.000], ["M7", 25.736, 10.800], ["M7", 25.736, 32.400], ["M7", 25.736, 54.000], ["M7", 25.736, 75.600], ["M7", 25.736, 97.200], ["M7", 25.736, 118.800], ["M7", 25.736, 140.400], ["M7", 25.736, 162.000], ["M7", 14.936, 10.800], ["M7", 14.936, 32.400], ["M7", 14.936, 54.000], ["M7", 14.936, 75.600], ["M7", 14.936, 97.200], ["M7", 14.936, 118.800], ["M7", 14.936, 140.400], ["M7", 14.936, 162.000], ["M7", 4.136, 10.800], ["M7", 4.136, 32.400], ["M7", 4.136, 54.000], ["M7", 4.136, 75.600], ["M7", 4.136, 97.200], ["M7", 4.136, 118.800], ["M7", 4.136, 140.400], ["M7", 4.136, 162.000]]
sources.VSS = [["M7", 175.880, 10.800], ["M7", 175.880, 32.400], ["M7", 175.880, 54.000], ["M7", 175.880, 75.600], ["M7", 175.880, 97.200], ["M7", 165.080, 10.800], ["M7", 165.080, 32.400], ["M7", 165.080, 54.000], ["M7", 165.080, 75.600], ["M7", 165.080, 97.200], ["M7", 154.280, 10.800], ["M7", 154.280, 32.400], ["M7", 154.280, 54.000], ["M7", 154.280, 75.600], ["M7", 154.280, 97.200], ["M7", 143.480, 10.800], ["M7", 143.480, 32.400], ["M7", 143.480, 54.000], ["M7", 143.480, 75.600], ["M7", 143.480, 97.200], ["M7", 132.680, 10.800], ["M7", 132.680, 32.400], ["M7", 132.680, 54.000], ["M7", 132.680, 75.600], ["M7", 132.680, 97.200], ["M7", 121.880, 10.800], ["M7", 121.880, 32.400], ["M7", 121.880, 54.000], ["M7", 121.880, 75.600], ["M7", 121.880, 97.200], ["M7", 111.080, 10.800], ["M7", 111.080, 32.400], ["M7", 111.080, 54.000], ["M7", 111.080, 75.600], ["M7", 111.080, 97.200], ["M7", 100.280, 10.800], ["M7", 100.280, 32.400], ["M7", 100.280, 54.000], ["M7", 100.280, 75.600], ["M7", 100.280, 97.200], ["M7", 100.280, 118.800], ["M7", 100.280, 140.400], ["M7", 100.280, 162.000], ["M7", 89.480, 10.800], ["M7", 89.480, 32.400], ["M7", 89.480, 54.000], ["M7", 89.480, 75.600], ["M7", 89.480, 97.200], ["M7", 89.480, 118.800], ["M7", 89.480, 140.400], ["M7", 89.480, 162.000], ["M7", 78.680, 10.800], ["M7", 78.680, 32.400], ["M7", 78.680, 54.000], ["M7", 78.680, 75.600], ["M7", 78.680, 97.200], ["M7", 78.680, 118.800], ["M7", 78.680, 140.400], ["M7", 78.680, 162.000], ["M7", 67.880, 10.800], ["M7", 67.880, 32.400], ["M7", 67.880, 54.000], ["M7", 67.880, 75.600], ["M7", 67.880, 97.200], ["M7", 67.880, 118.800], ["M7", 67.880, 140.400], ["M7", 67.880, 162.000], ["M7", 57.080, 10.800], ["M7", 57.080, 32.400], ["M7", 57.080, 54.000], ["M7", 57.080, 75.600], ["M7", 57.080, 97.200], ["M7", 57.080, 118.800], ["M7", 57.080, 140.400], ["M7", 57.080, 162.000], ["M7", 46.280, 10.800], ["M7", 46.280, 32.400], ["M7", 46.280, 54.000], ["M7", 46.280, 75.600], ["M7", 46.280, 97.200], ["M7", 46.280, 118.800], ["M7", 46.280, 140.400], ["M7", 46.280, 162.000], ["M7", 35.480, 10.800], ["M7", 35.480, 32.400], ["M7", 35.480, 54.000], ["M7", 35.480, 75.600], ["M7", 35.480, 97.200], ["M7", 35.480, 118.800], ["M7", 35.480, 140.400], ["M7", 35.480, 162.000], ["M7", 24.680, 10.800], ["M7", 24.680, 32.400], ["M7", 24.680, 54.000], ["M7", 24.680, 75.600], ["M7", 24.680, 97.200], ["M7", 24.680, 118.800], ["M7", 24.680, 140.400], ["M7", 24.680, 162.000], ["M7", 13.880, 10.800], ["M7", 13.880, 32.400], ["M7", 13.880, 54.000], ["M7", 13.880, 75.600], ["M7", 13.880, 97.200], ["M7", 13.880, 118.800], ["M7", 13.880, 140.400], ["M7", 13.880, 162.000], ["M7", 3.080, 10.800], ["M7", 3.080, 32.400], ["M7", 3.080, 54.000], ["M7", 3.080, 75.600], ["M7", 3.080, 97.200], ["M7", 3.080, 118.800], ["M7", 3.080, 140.400], ["M7", 3.080, 162.000]]
