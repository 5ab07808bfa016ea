rtl/lmf_pkg.sv
rtl/lmf_clock_gate.sv
rtl/lmf_clock_div.sv
rtl/lmf_mem_rf32x46.sv
rtl/lmf_mem_rf128x64.sv
rtl/lmf_mem_sp256x128.sv
rtl/lmf_mem_sp256x64.sv
rtl/lmf_mem_sp64x256.sv
rtl/lmf_ingest.sv
rtl/lmf_front_prefetch.sv
rtl/lmf_delay.sv
rtl/lmf_hash.sv
rtl/lmf_admit.sv
rtl/lmf_bank_picker.sv
rtl/lmf_batcher.sv
rtl/lmf_axi.sv
rtl/lmf_rank_pool.sv
rtl/lmf_rank.sv
rtl/lmf_verify_window.sv
rtl/lmf_verify_compare.sv
rtl/lmf_verify_engine.sv
rtl/lmf_verify.sv
rtl/lmf_match_out.sv
rtl/lmf_csr.sv
rtl/lmf.sv
