include = ["signoff/wimble_ahc_eco.limits.toml", "signoff/wimble_ahc.limits.toml"]
design = "eco/a1/design.json"
# equiv compares a netlist patched from A0's with the A1 RTL's own synthesis, so its prover has no shared gate names
# to start from. In run R19, beside the other revision's sign-off, A1's proof ran into the time-out at patience 4
# (1,462 registers undecided after 2,957 s) and the next floorplan's passed in 3,002 s, so both get twice the time.
patience = 8

[files]
synth = "build/flow/results/asap7/wimble_ahc/a1/1_2_yosys.v"
odb = "build/flow/results/asap7/wimble_ahc/eco/6_final.odb"
gds = "build/flow/results/asap7/wimble_ahc/eco/6_final.gds"

# FROZEN BASE
[frozen]
start = "build/flow/results/asap7/wimble_ahc/a1/6_final.odb"
keep = ["clock_tree", "logic", "outline", "pins", "pin_order"]
except = ["fill_*", "fetch_valid"]
reason = "the late I/O change moves the fill bus, in its order, to the north half of the west edge. fetch_valid keeps its place, but its neighbour on the north edge was fill_data[287], which has left"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/wimble_ahc_eco_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/wimble_ahc_shift.sdc"]

# MACROS
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplan and stitched by placement"

# STRUCTURE AND CROSSINGS
# The ECO adds buffers and changes no logic, so the lists are the base revision's, kept equal to its configuration.
[[allow]]
what = "constant_output"
names = [
    "fetch_data[31]", "fetch_data[32]", "fetch_data[33]", "fetch_data[34]", "fetch_data[35]", "fetch_data[36]", "fetch_data[37]", "fetch_data[38]",
    "fetch_data[39]", "fetch_data[40]", "fetch_data[41]", "fetch_data[42]", "fetch_data[43]", "fetch_data[44]", "fetch_data[45]", "fetch_data[46]",
    "fetch_data[47]", "fetch_data[48]", "fetch_data[49]", "fetch_data[50]", "fetch_data[51]", "fetch_data[52]", "fetch_data[53]", "fetch_data[54]",
    "fetch_data[55]", "fetch_data[56]", "fetch_data[57]", "fetch_data[58]", "fetch_data[59]", "fetch_data[60]", "fetch_data[61]", "fetch_data[62]",
    "fetch_data[63]",
]
reason = "bits 63:31 of the fetch request are reserved and zero (Wimble-AHC interface, Fetch request)"

[[allow]]
what = "constant_output"
names = [
    "hdr_data[22]", "hdr_data[23]", "hdr_data[87]", "hdr_data[112]", "hdr_data[113]", "hdr_data[114]", "hdr_data[115]", "hdr_data[116]",
    "hdr_data[117]", "hdr_data[118]", "hdr_data[119]", "hdr_data[120]", "hdr_data[121]", "hdr_data[122]", "hdr_data[123]", "hdr_data[124]",
    "hdr_data[125]", "hdr_data[126]", "hdr_data[127]", "hdr_data[264]", "hdr_data[265]", "hdr_data[266]", "hdr_data[267]", "hdr_data[268]",
    "hdr_data[269]", "hdr_data[270]", "hdr_data[271]", "hdr_data[496]", "hdr_data[497]", "hdr_data[498]", "hdr_data[499]", "hdr_data[500]",
    "hdr_data[501]", "hdr_data[502]", "hdr_data[503]", "hdr_data[592]", "hdr_data[593]", "hdr_data[594]", "hdr_data[595]", "hdr_data[596]",
    "hdr_data[597]", "hdr_data[598]", "hdr_data[599]", "hdr_data[624]", "hdr_data[625]", "hdr_data[626]", "hdr_data[627]", "hdr_data[628]",
    "hdr_data[629]", "hdr_data[630]", "hdr_data[631]", "hdr_data[632]", "hdr_data[633]", "hdr_data[634]", "hdr_data[635]", "hdr_data[636]",
    "hdr_data[637]", "hdr_data[638]", "hdr_data[639]", "hdr_data[640]", "hdr_data[641]", "hdr_data[642]", "hdr_data[643]", "hdr_data[644]",
    "hdr_data[645]", "hdr_data[646]", "hdr_data[647]", "hdr_data[648]", "hdr_data[649]", "hdr_data[650]", "hdr_data[651]", "hdr_data[652]",
    "hdr_data[653]", "hdr_data[654]", "hdr_data[655]", "hdr_data[656]", "hdr_data[657]", "hdr_data[658]", "hdr_data[659]", "hdr_data[660]",
    "hdr_data[661]", "hdr_data[662]", "hdr_data[663]", "hdr_data[664]", "hdr_data[665]", "hdr_data[666]", "hdr_data[667]", "hdr_data[668]",
    "hdr_data[669]", "hdr_data[670]", "hdr_data[671]", "hdr_data[672]", "hdr_data[673]", "hdr_data[674]", "hdr_data[675]", "hdr_data[676]",
    "hdr_data[677]", "hdr_data[678]", "hdr_data[679]", "hdr_data[680]", "hdr_data[681]", "hdr_data[682]", "hdr_data[683]", "hdr_data[684]",
    "hdr_data[685]", "hdr_data[686]", "hdr_data[687]", "hdr_data[688]", "hdr_data[689]", "hdr_data[690]", "hdr_data[691]", "hdr_data[692]",
    "hdr_data[693]", "hdr_data[694]", "hdr_data[695]", "hdr_data[696]", "hdr_data[697]", "hdr_data[698]", "hdr_data[699]", "hdr_data[700]",
    "hdr_data[701]", "hdr_data[702]", "hdr_data[703]", "hdr_data[704]", "hdr_data[705]", "hdr_data[706]", "hdr_data[707]", "hdr_data[708]",
    "hdr_data[709]", "hdr_data[710]", "hdr_data[711]", "hdr_data[712]", "hdr_data[713]", "hdr_data[714]", "hdr_data[715]", "hdr_data[716]",
    "hdr_data[717]", "hdr_data[718]", "hdr_data[719]", "hdr_data[720]", "hdr_data[721]", "hdr_data[722]", "hdr_data[723]", "hdr_data[724]",
    "hdr_data[725]", "hdr_data[726]", "hdr_data[727]", "hdr_data[728]", "hdr_data[729]", "hdr_data[730]", "hdr_data[731]", "hdr_data[732]",
    "hdr_data[733]", "hdr_data[734]", "hdr_data[735]", "hdr_data[736]", "hdr_data[737]", "hdr_data[738]", "hdr_data[739]", "hdr_data[740]",
    "hdr_data[741]", "hdr_data[742]", "hdr_data[743]", "hdr_data[744]", "hdr_data[745]", "hdr_data[746]", "hdr_data[747]", "hdr_data[748]",
    "hdr_data[749]", "hdr_data[750]", "hdr_data[751]", "hdr_data[752]", "hdr_data[753]", "hdr_data[754]", "hdr_data[755]", "hdr_data[756]",
    "hdr_data[757]", "hdr_data[758]", "hdr_data[759]", "hdr_data[760]", "hdr_data[761]", "hdr_data[762]", "hdr_data[763]", "hdr_data[764]",
    "hdr_data[765]", "hdr_data[766]", "hdr_data[767]",
]
reason = "reserved bits of the header descriptor are zero (Wimble-AHC interface, Header descriptor)"

[[allow]]
what = "constant_output"
names = [
    "hdr_data[176]", "hdr_data[177]", "hdr_data[178]", "hdr_data[179]", "hdr_data[180]", "hdr_data[181]", "hdr_data[182]", "hdr_data[183]",
    "hdr_data[184]", "hdr_data[185]", "hdr_data[186]", "hdr_data[187]", "hdr_data[188]", "hdr_data[189]", "hdr_data[190]", "hdr_data[191]",
    "hdr_data[192]", "hdr_data[193]", "hdr_data[194]", "hdr_data[195]", "hdr_data[240]", "hdr_data[241]", "hdr_data[242]", "hdr_data[243]",
    "hdr_data[244]", "hdr_data[245]", "hdr_data[246]", "hdr_data[247]", "hdr_data[416]", "hdr_data[417]", "hdr_data[418]", "hdr_data[419]",
    "hdr_data[420]", "hdr_data[421]", "hdr_data[422]", "hdr_data[423]", "hdr_data[424]", "hdr_data[425]", "hdr_data[426]", "hdr_data[427]",
    "hdr_data[428]", "hdr_data[429]", "hdr_data[430]", "hdr_data[431]", "hdr_data[448]", "hdr_data[449]", "hdr_data[450]", "hdr_data[451]",
    "hdr_data[452]", "hdr_data[453]", "hdr_data[454]", "hdr_data[455]", "hdr_data[456]", "hdr_data[457]", "hdr_data[458]", "hdr_data[459]",
    "hdr_data[460]", "hdr_data[461]", "hdr_data[462]", "hdr_data[463]", "hdr_data[464]", "hdr_data[465]", "hdr_data[466]", "hdr_data[467]",
    "hdr_data[468]", "hdr_data[469]", "hdr_data[470]", "hdr_data[471]", "hdr_data[473]", "hdr_data[476]", "hdr_data[477]", "hdr_data[478]",
    "hdr_data[479]",
]
reason = "fixed fields of a UD SEND header over IPv6: Ethernet type 0x86DD, IP version 6, next header 17, UDP destination port 4791, UDP checksum 0, BTH opcode 0x64, BTH M and BTH version 0 (Wimble-AHC interface, Header descriptor)"

[[allow]]
what = "constant_output"
names = [
    "hdr_data[528]", "hdr_data[529]", "hdr_data[530]", "hdr_data[531]", "hdr_data[532]", "hdr_data[533]", "hdr_data[534]", "hdr_data[535]",
    "hdr_data[536]", "hdr_data[537]", "hdr_data[538]", "hdr_data[539]", "hdr_data[540]", "hdr_data[541]", "hdr_data[542]", "hdr_data[543]",
    "hdr_data[544]", "hdr_data[545]", "hdr_data[546]", "hdr_data[547]", "hdr_data[548]", "hdr_data[549]", "hdr_data[550]", "hdr_data[551]",
    "hdr_data[552]", "hdr_data[553]", "hdr_data[554]", "hdr_data[555]", "hdr_data[556]", "hdr_data[557]", "hdr_data[558]", "hdr_data[559]",
]
reason = "BTH PSN and AckReq are zero, because the packet builder fills them (Wimble-AHC interface, Header descriptor)"

[[allow]]
what = "constant_output"
names = [
    "hdr_data[414]", "hdr_data[415]",
]
reason = "the UDP source port is 0xC000 OR flow_label[13:0], so its two top bits are always 1 (Wimble-AHC interface, Header descriptor)"

[[allow]]
what = "constant_output"
names = [
    "hdr_data[606]", "hdr_data[607]", "hdr_data[608]", "hdr_data[609]", "hdr_data[610]", "hdr_data[611]", "hdr_data[612]", "hdr_data[613]",
    "hdr_data[614]", "hdr_data[615]", "hdr_data[616]", "hdr_data[617]", "hdr_data[618]", "hdr_data[619]", "hdr_data[620]", "hdr_data[621]",
    "hdr_data[622]", "hdr_data[623]",
]
reason = "the DETH source QP is the 6-bit sq zero-extended to 24 bits (Wimble-AHC interface, Header descriptor)"

[[allow]]
what = "unread_input"
names = [
    "apb_paddr[0]", "apb_paddr[1]",
]
reason = "registers are 32 bits wide at word addresses, so bits 1:0 of the byte address are ignored (Wimble-AHC interface, Ports and Registers)"

[[allow]]
what = "unread_input"
names = [
    "req_data[30]", "req_data[31]", "req_data[121]", "req_data[122]", "req_data[123]", "req_data[124]", "req_data[125]", "req_data[126]",
    "req_data[127]",
]
reason = "reserved fields of the work request are ignored (Wimble-AHC interface, Work request)"

[[allow]]
what = "unread_input"
names = [
    "fill_data[240]", "fill_data[241]", "fill_data[242]", "fill_data[243]", "fill_data[244]", "fill_data[245]", "fill_data[246]", "fill_data[247]",
    "fill_data[248]", "fill_data[249]", "fill_data[250]", "fill_data[251]", "fill_data[252]", "fill_data[253]", "fill_data[254]", "fill_data[255]",
]
reason = "bits 255:240 of the path-state record are ignored, and the cache keeps bits 239:0 (Wimble-AHC interface, Path state)"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.stage"]
modes = ["func"]
reason = "the core reset is asynchronous at its port and passes the core domain's reset synchronizer (Wimble-AHC interface, Reset)"

[[crossing]]
scheme = "reset"
from = ["apb_presetn"]
to = ["u_apb_reset.stage"]
modes = ["func"]
reason = "the APB reset is asynchronous at its port and passes the APB domain's reset synchronizer (Wimble-AHC interface, Reset)"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.u_initiator.request"]
to = ["u_core_regs.u_responder.u_request_sync.stage"]
reason = "request of the four-phase register crossing, a level held until the APB side sees the answer or abandons the access (Wimble-AHC plan, Register crossing)"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_regs.u_responder.acknowledge", "u_core_regs.u_responder.negative_acknowledge"]
to = ["u_apb.u_initiator.u_response_sync.stage"]
reason = "acknowledge and refusal of the register crossing, levels held until the core sees the request low (Wimble-AHC plan, Register crossing)"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_regs.active", "u_core_regs.cfg_loaded", "u_engine.u_lookup.engine_ready"]
to = ["u_apb.u_status_sync.stage"]
reason = "status levels of the core (out of reset, copies loaded, tag sweep done), each through its own two flops. A skew of one apb_pclk cycle between them can only delay STATE.core_ready or start a push that is abandoned once the core is seen in reset (Wimble-AHC plan, Reset)"

[[crossing]]
scheme = "qualified"
from = ["u_apb.u_initiator.request_command"]
to = ["u_core_regs.u_responder.command"]
reason = "command held with the request and captured by the core on the edge after its synchronized request (Wimble-AHC plan, Register crossing)"

[[crossing]]
scheme = "qualified"
from = ["u_apb.u_initiator.request_address"]
to = ["u_core_regs.u_responder.address"]
reason = "word or pair address held with the request and captured by the core on the edge after its synchronized request (Wimble-AHC plan, Register crossing)"

[[crossing]]
scheme = "qualified"
from = ["u_apb.u_initiator.request_data"]
to = ["u_core_regs.u_responder.data"]
reason = "write data held with the request and captured by the core on the edge after its synchronized request (Wimble-AHC plan, Register crossing)"

[[crossing]]
scheme = "qualified"
from = ["u_core_regs.u_responder.response_data"]
to = ["u_apb.u_initiator.response"]
reason = "read data held with the acknowledge and captured by the APB side while its synchronized acknowledge is high (Wimble-AHC plan, Register crossing)"
