{
  "registers": {
    "wa": "u_axil_regfile.write_address_q",
    "ra": "u_axil_regfile.read_address_q",
    "ready": "u_axil_reset_sync.stage2_q",
    "address_held": "u_axil_regfile.address_held_q",
    "data_held": "u_axil_regfile.data_held_q"
  },
  "nets": {
    "_049094_": {"carries": "unmapped write", "is": "bits('ready', 0, 0) == 1 and bits('address_held', 0, 0) == 1 and bits('data_held', 0, 0) == 1 and not (bits('wa', 11, 5) == 0 and bits('wa', 1, 0) == 0)"},
    "_049091_": {"carries": "write address bits 1 to 0 zero", "is": "bits('wa', 1, 0) == 0"},
    "_049090_": {"carries": "write address bits 11 to 5 zero", "is": "bits('wa', 11, 5) == 0"},
    "_048681_": {"carries": "write address bit 4", "is": "bits('wa', 4, 4) == 1"},
    "_048679_": {"carries": "write address bit 3", "is": "bits('wa', 3, 3) == 1"},
    "_047622_": {"carries": "read address is ID", "is": "bits('ra', 11, 0) == 0x000"},
    "_010164_": {"carries": "read address is CONFIG", "is": "bits('ra', 11, 0) == 0x004"},
    "_010813_": {"carries": "AXI4-Lite out of reset", "is": "bits('ready', 0, 0) == 1"},
    "_047662_": {"carries": "ID selected out of reset, inverted", "is": "not (bits('ready', 0, 0) == 1 and bits('ra', 11, 0) == 0x000)"}
  },
  "gates": [
    {
      "name": "read-only write error",
      "spare": "ao22",
      "net": "eco2_write_writable",
      "pins": {"A1": "_049090_", "A2": "_048681_", "B1": "_049090_", "B2": "_048679_"},
      "drives": [["_085890_", "A1"]]
    },
    {
      "name": "revision bit 8 select",
      "spare": "oai21",
      "net": "eco2_revision_select",
      "pins": {"A1": "_047622_", "A2": "_010164_", "B": "_010813_"},
      "drives": [["_084478_", "C"]]
    }
  ]
}
