# Clock-domain crossings of the top level

# Resets
[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n"]
to = [
  "u_reset_sync_core.stage", "u_reset_sync_core.reset_n",
  "u_reset_sync_core_ring.stage", "u_reset_sync_core_ring.reset_n",
]
reason = "rst_n is asynchronous at the port and is released by its own synchronizer in each clock domain (Clocks and resets)"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["ring_rst_n"]
to = [
  "u_reset_sync_ring.stage", "u_reset_sync_ring.reset_n",
  "u_reset_sync_config.stage", "u_reset_sync_config.reset_n",
]
reason = "ring_rst_n is asynchronous at the port and is released by its own synchronizer in each clock domain (Clocks and resets)"

# The hardened links take both resets unsynchronized. Inside a link each reset port loads only
# the link's own reset synchronizers, which the link's configuration verifies, so the top can
# list these pins only as unverified.
[[crossing]]
scheme = "other"
modes = ["func"]
from = ["rst_n", "ring_rst_n"]
to = [
  "u_link0.rst_n", "u_link1.rst_n", "u_link2.rst_n", "u_link3.rst_n",
  "u_link0.ring_rst_n", "u_link1.ring_rst_n", "u_link2.ring_rst_n", "u_link3.ring_rst_n",
]
reason = "reset ports of the hardened links, each synchronized inside the link in both clock domains (Clocks and resets)"

# Ring handshake of node 0
[[crossing]]
scheme = "synchroniser"
from = ["u_node.u_crossing.request"]
to = ["u_node.u_crossing.u_request_sync.meta"]
reason = "request level of the four-phase ring handshake into clk (Clocks and resets)"

[[crossing]]
scheme = "synchroniser"
from = ["u_node.u_crossing.ack_hold"]
to = ["u_node.u_crossing.u_ack_sync.meta"]
reason = "acknowledge level of the four-phase ring handshake back into ring_clk (Clocks and resets)"

# Held request of node 0
[[crossing]]
scheme = "qualified"
from = ["u_node.u_crossing.cfg_op", "u_node.u_crossing.cfg_addr", "u_node.u_crossing.cfg_wdata"]
to = ["u_regs.request_op", "u_regs.request_addr", "u_regs.request_value", "u_regs.request_value_high"]
reason = "The ring half loads op, address and write data only while its handshake is idle, so they hold from the request until the synchronized acknowledge has fallen again. The top's register block captures them on cfg_req, which follows from u_request_sync."

# Held answer of node 0
[[crossing]]
scheme = "qualified"
from = ["u_node.u_crossing.refused_hold", "u_node.u_crossing.ring_response_rdata"]
to = ["u_node.u_crossing.ring_response_refused", "u_node.ring_out_data"]
reason = "refused_hold and rdata_hold are loaded on the clk edge that raises ack_hold and keep their value until the next transaction is acknowledged. The ring half takes the refusal on the synchronized acknowledge, and read bytes reach ring_out_data only after that has set ring_response_valid (Register ring)."
