# RESETS
[[crossing]]
scheme = "reset"
from = ["rst_n", "rst_reg_n"]
to = ["u_reset_core.sync_n[*]_reg", "u_reset_core_reg.sync_n[*]_reg", "u_reset_port.sync_n[*]_reg", "u_reset_port_reg.sync_n[*]_reg"]
stages = 2
modes = ["func"]
reason = "each reset clears a two-flop synchronizer in clk and in clk_reg, and is released on the receiving clock"

# In shift, test_mode selects the raw port in place of the synchronizer output.
[[crossing]]
scheme = "other"
from = ["rst_n", "rst_reg_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers, so in shift each reset port reaches its flops directly and is driven by the tester"

# REGISTER HANDSHAKE
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.req_q_reg"]
to = ["u_reg_port.u_req_sync.meta_reg"]
stages = 2
reason = "the clk_reg request flop enters clk through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.acked_reg"]
to = ["u_reg_port.u_ack_sync.meta_reg"]
stages = 2
reason = "the clk acknowledge flop returns to clk_reg through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.access_write_reg", "u_reg_port.access_address[*]_reg", "u_reg_port.access_wdata[*]_reg"]
reason = "write flag, address and data are loaded in clk_reg while reg_req is high and the master holds them stable, and clk uses them only behind the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_reg_file.access_rdata[*]_reg"]
to = ["u_reg_port.reg_rdata[*]_reg"]
reason = "read data stays in its clk register until the next access starts, and clk_reg loads it on the rising edge of the synchronized acknowledge"
