{
  "revision": "A1",
  "spares": [
    {"instance": "spare_c02_NAND2_3", "kind": "NAND2", "cluster": "spare_c02", "pins": {"A": "u_engine/u_lookup/_7123_/Y", "B": "u_engine/u_lookup/s2_send_error$_DFF_P_/QN", "Y": "a1_count_exceed_n"}},
    {"instance": "spare_c02_INV_2", "kind": "INV", "cluster": "spare_c02", "pins": {"A": "spare_c02_NAND2_3/Y", "Y": "a1_count_exceed"}},
    {"instance": "spare_c00_BUF_0", "kind": "BUF", "cluster": "spare_c00", "pins": {"A": "u_apb/_2098_/Y", "Y": "a1_write_n"}},
    {"instance": "spare_c00_INV_0", "kind": "INV", "cluster": "spare_c00", "pins": {"A": "u_apb/_3464_/Y", "Y": "a1_ctrl"}},
    {"instance": "spare_c00_INV_2", "kind": "INV", "cluster": "spare_c00", "pins": {"A": "u_apb/_3479_/Y", "Y": "a1_prdata0_hold_n"}},
    {"instance": "spare_c02_NAND2_1", "kind": "NAND2", "cluster": "spare_c02", "pins": {"A": "spare_c00_BUF_0/Y", "B": "u_apb_reset/reset$_DFF_P_/QN", "Y": "a1_write_or_reset"}},
    {"instance": "spare_c02_NOR2_1", "kind": "NOR2", "cluster": "spare_c02", "pins": {"A": "spare_c00_INV_0/Y", "B": "spare_c02_NAND2_1/Y", "Y": "a1_read_ready"}},
    {"instance": "spare_c02_NAND2_0", "kind": "NAND2", "cluster": "spare_c02", "pins": {"A": "u_apb/_3329_/Y", "B": "spare_c02_NOR2_1/Y", "Y": "a1_id_read_ready_n"}},
    {"instance": "spare_c02_INV_1", "kind": "INV", "cluster": "spare_c02", "pins": {"A": "spare_c02_NAND2_0/Y", "Y": "a1_id_read_ready"}},
    {"instance": "spare_c02_INV_0", "kind": "INV", "cluster": "spare_c02", "pins": {"A": "u_apb/_3217_/Y", "Y": "a1_serve_local"}},
    {"instance": "spare_c02_NAND2_2", "kind": "NAND2", "cluster": "spare_c02", "pins": {"A": "spare_c02_INV_1/Y", "B": "spare_c02_INV_0/Y", "Y": "a1_id_read_n"}},
    {"instance": "spare_c02_XOR2_0", "kind": "XOR2", "cluster": "spare_c02", "pins": {"A": "spare_c00_INV_2/Y", "B": "spare_c02_NAND2_2/Y", "Y": "a1_prdata0_next"}},
    {"instance": "spare_c02_XNOR2_3", "kind": "XNOR2", "cluster": "spare_c02", "pins": {"A": "u_apb/_3467_/Y", "B": "spare_c02_NAND2_2/Y", "Y": "a1_prdata1_next"}}
  ],
  "loads": [
    {"pin": "u_engine/u_lookup/count_exceed$_SDFF_PP0_/D", "from": "u_engine/u_lookup/_7123_/Y", "to": "spare_c02_INV_2/Y"},
    {"pin": "u_apb/prdata[0]$_SDFFE_PP0P_/D", "from": "u_apb/_3479_/Y", "to": "spare_c02_XOR2_0/Y"},
    {"pin": "u_apb/prdata[1]$_SDFFE_PP0P_/D", "from": "u_apb/_3467_/Y", "to": "spare_c02_XNOR2_3/Y"}
  ]
}
