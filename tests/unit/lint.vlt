`verilator_config

// address bits 1:0 and htrans[0] carry no information for a word-wide slave that treats SEQ as NONSEQ
lint_off -rule UNUSEDSIGNAL -file "*rtl/ahb_slave.v" -match "*ahb_haddr*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/ahb_slave.v" -match "*ahb_htrans*"
