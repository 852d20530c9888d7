{
  "registers": {
    "wa": "u_axil_regfile.write_address_q",
    "ra": "u_axil_regfile.read_address_q",
    "ready": "u_axil_reset_sync.stage2_q"
  },
  "nets": {
    "_049214_": {"carries": "write address unmapped", "is": "not (bits('wa', 11, 5) == 0 and bits('wa', 1, 0) == 0)"},
    "_008855_": {"carries": "write address bit 4, inverted", "is": "bits('wa', 4, 4) == 0"},
    "_008854_": {"carries": "write address bit 3, inverted", "is": "bits('wa', 3, 3) == 0"},
    "_010981_": {"carries": "read address is ID", "is": "bits('ra', 11, 0) == 0x000"},
    "_047773_": {"carries": "read address is CONFIG", "is": "bits('ra', 11, 0) == 0x004"},
    "_010145_": {"carries": "AXI4-Lite out of reset", "is": "bits('ready', 0, 0) == 1"},
    "_010982_": {"carries": "ID selected out of reset, inverted", "is": "not (bits('ready', 0, 0) == 1 and bits('ra', 11, 0) == 0x000)"}
  },
  "gates": [
    {
      "name": "read-only write error",
      "spare": "ao22",
      "net": "eco2_write_error",
      "pins": {"A1": "_008855_", "A2": "_008854_", "B1": "_049214_", "B2": "_049214_"},
      "drives": [["_086136_", "B1"]]
    },
    {
      "name": "revision bit 8 select",
      "spare": "oai21",
      "net": "eco2_revision_select",
      "pins": {"A1": "_010981_", "A2": "_047773_", "B": "_010145_"},
      "drives": [["_084720_", "C"]]
    }
  ]
}
