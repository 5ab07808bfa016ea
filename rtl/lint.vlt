`verilator_config

// KIT CELL MODELS
lint_off -file "*/asap7sc7p5t_*"

// PORTS READ ONLY IN PART
// The scan inputs reach flops only once the chains are stitched, and CSR
// addresses are word addresses.
lint_off -rule UNUSEDSIGNAL -file "*rtl/lmf.sv" -match "*scan_in*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/lmf_csr.sv" -match "*s_axil_a?addr*"
