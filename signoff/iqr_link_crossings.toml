# Clock-domain crossings of the link partition

# Resets
[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n"]
to = [
  "u_reset_sync.stage", "u_reset_sync.reset_n",
  "u_core_reset_ring_sync.stage", "u_core_reset_ring_sync.reset_n",
]
reason = "rst_n is asynchronous at the port and is released by its own synchronizer in each clock domain (Clocks and resets)"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["ring_rst_n"]
to = [
  "u_ring_reset_sync.stage", "u_ring_reset_sync.reset_n",
  "u_config_reset_sync.stage", "u_config_reset_sync.reset_n",
]
reason = "ring_rst_n is asynchronous at the port and is released by its own synchronizer in each clock domain (Clocks and resets)"

# Ring handshake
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

# Held request
[[crossing]]
scheme = "qualified"
from = ["u_node.u_crossing.cfg_op", "u_node.u_crossing.cfg_addr", "u_node.u_crossing.cfg_wdata"]
to = [
  "u_regs.cfg_ack", "u_regs.cfg_refused", "u_regs.read_data",
  "u_regs.enable", "u_regs.width", "u_regs.swap_request", "u_regs.map_write_valid",
  "u_slot_path.u_slot_map.u_sram.u_ram.addr_in", "u_slot_path.u_slot_map.u_sram.u_ram.wd_in",
]
reason = "The ring half loads op, address and write data only while its handshake is idle, so they hold from the request until the synchronized acknowledge has fallen again. The clk side reads them on cfg_req, or in a slot map write while map_write_valid is high, and both follow from u_request_sync."

# Held answer
[[crossing]]
scheme = "qualified"
from = ["u_node.u_crossing.refused_hold", "u_node.u_crossing.ring_response_rdata"]
to = ["u_node.u_crossing.ring_response_refused", "u_node.ring_out_data"]
reason = "refused_hold and rdata_hold are loaded on the clk edge that raises ack_hold and keep their value until the next transaction is acknowledged. The ring half takes the refusal on the synchronized acknowledge, and read bytes reach ring_out_data only after that has set ring_response_valid (Register ring)."
