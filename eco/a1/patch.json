{
  "revision": "A1",
  "spares": [
    {"instance": "spare_c02_NAND2_3", "kind": "NAND2", "cluster": "spare_c02",
     "pins": {"A": "u_engine/u_lookup/_7123_/Y", "B": "u_engine/u_lookup/s2_send_error$_DFF_P_/QN", "Y": "a1_count_exceed_n"}},
    {"instance": "spare_c02_INV_2", "kind": "INV", "cluster": "spare_c02",
     "pins": {"A": "spare_c02_NAND2_3/Y", "Y": "a1_count_exceed"}},

    {"instance": "spare_c00_NAND2_4", "kind": "NAND2", "cluster": "spare_c00",
     "pins": {"A": "u_apb/_3329_/Y", "B": "u_apb/_2151_/Y", "Y": "a1_id_n"}},
    {"instance": "spare_c00_NOR2_3", "kind": "NOR2", "cluster": "spare_c00",
     "pins": {"A": "u_apb/_3217_/Y", "B": "input729/Y", "Y": "a1_local_read"}},
    {"instance": "spare_c00_NAND2_3", "kind": "NAND2", "cluster": "spare_c00",
     "pins": {"A": "spare_c00_NOR2_3/Y", "B": "u_apb_reset/reset$_DFF_P_/QN", "Y": "a1_local_read_n"}},
    {"instance": "spare_c00_NOR2_1", "kind": "NOR2", "cluster": "spare_c00",
     "pins": {"A": "spare_c00_NAND2_3/Y", "B": "spare_c00_NAND2_4/Y", "Y": "a1_id_read"}},
    {"instance": "spare_c00_INV_2", "kind": "INV", "cluster": "spare_c00",
     "pins": {"A": "spare_c00_NOR2_1/Y", "Y": "a1_id_read_n"}},
    {"instance": "spare_c00_XNOR2_0", "kind": "XNOR2", "cluster": "spare_c00",
     "pins": {"A": "u_apb/_3479_/Y", "B": "spare_c00_INV_2/Y", "Y": "a1_prdata0_next"}},
    {"instance": "spare_c00_XNOR2_1", "kind": "XNOR2", "cluster": "spare_c00",
     "pins": {"A": "u_apb/_3467_/Y", "B": "spare_c00_INV_2/Y", "Y": "a1_prdata1_next"}}
  ],
  "loads": [
    {"pin": "u_engine/u_lookup/count_exceed$_SDFF_PP0_/D", "from": "u_engine/u_lookup/_7123_/Y", "to": "spare_c02_INV_2/Y"},
    {"pin": "u_apb/prdata[0]$_SDFFE_PP0P_/D", "from": "u_apb/_3479_/Y", "to": "spare_c00_XNOR2_0/Y"},
    {"pin": "u_apb/prdata[1]$_SDFFE_PP0P_/D", "from": "u_apb/_3467_/Y", "to": "spare_c00_XNOR2_1/Y"}
  ]
}
