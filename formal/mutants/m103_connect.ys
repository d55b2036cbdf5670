connect -nounset -set gold.u_deg1_mem.g_half[0].u_ram.probe probe
connect -nounset -set gold.u_deg1_mem.g_half[1].u_ram.probe probe
connect -nounset -set gate.u_deg1_mem.g_half[0].u_ram.probe probe
connect -nounset -set gate.u_deg1_mem.g_half[1].u_ram.probe probe
connect -nounset -set gold_ce gold.u_deg1_mem.ce
connect -nounset -set gold_address gold.u_deg1_mem.address
connect -nounset -set gold_read_pending gold.u_deg1_mem.read_pending
connect -nounset -set gate_ce gate.u_deg1_mem.ce
connect -nounset -set gate_address gate.u_deg1_mem.address
connect -nounset -set gate_read_pending gate.u_deg1_mem.read_pending
connect -nounset -set gold_pack_pending gold.u_fe_pack.read_pending
connect -nounset -set gate_pack_pending gate.u_fe_pack.read_pending
connect -nounset -set gold_signs gold.u_fe_pack.signs
connect -nounset -set gate_signs gate.u_fe_pack.signs
connect -nounset -set gold_request_valid gold.u_deg1_mem.request_valid
connect -nounset -set gate_request_valid gate.u_deg1_mem.request_valid
connect -nounset -set gold_request_data gold.u_deg1_mem.request_data
connect -nounset -set gate_request_data gate.u_deg1_mem.request_data
connect -nounset -set gold_rvalid gold.deg1_rvalid
connect -nounset -set gate_rvalid gate.deg1_rvalid
connect -nounset -set gold_rd gold.u_deg1_mem.read_data
connect -nounset -set gate_rd gate.u_deg1_mem.read_data
connect -nounset -set gold_rf gold.u_deg1_mem.read_fields
connect -nounset -set gate_rf gate.u_deg1_mem.read_fields
connect -nounset -set load_write gold.u_fe_pack.load_write
connect -nounset -set pack_address gold.u_fe_pack.address
connect -nounset -set fill gold.u_fe_pack.fill
connect -nounset -set request_write gold.u_deg1_mem.request_write
connect -nounset -set request_address gold.u_deg1_mem.request_address
connect -nounset -set word_0 gold.u_deg1_mem.g_half[0].u_ram.word
connect -nounset -set word_1 gold.u_deg1_mem.g_half[1].u_ram.word
