`verilator_config

// address bits 1:0 and htrans[0] carry no information for a word-wide slave that treats SEQ as NONSEQ
lint_off -rule UNUSEDSIGNAL -file "*rtl/ahb_slave.v" -match "*ahb_haddr*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/ahb_slave.v" -match "*ahb_htrans*"

// scan_in is stitched by scan insertion and hsize is not decoded
lint_off -rule UNUSEDSIGNAL -file "*rtl/delphinium_mmu.v" -match "*scan_in*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/delphinium_mmu.v" -match "*ahb_hsize*"

// the kit's cell model stands in for the clock gate cell and is not ours to lint
lint_off -file "*build/kit/verilog/*"
