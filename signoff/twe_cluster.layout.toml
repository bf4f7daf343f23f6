# The supply's feed points at the bumps are generated, in a file of their own.
include = "signoff/twe_cluster.bumps.toml"

# SCAN
# The chains are stitched in layout. Chains 0 to 7 pass the tiles in order and
# then the top's clk registers, chains 8 and 9 hold the host_clk registers.
# The RTL declares all ten, with scan_out[9:8] tied low and scan_in[9:8]
# unread, and the functional mode holds scan_en at 0.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's scan chains are stitched after global placement"

# UNREAD INPUTS
[[allow]]
what = "unread_input"
names = [
    "host_rx_data[64]", "host_rx_data[65]", "host_rx_data[66]", "host_rx_data[67]",
    "host_rx_data[68]", "host_rx_data[69]", "host_rx_data[70]", "host_rx_data[71]",
    "host_rx_data[72]", "host_rx_data[73]", "host_rx_data[74]", "host_rx_data[75]",
    "host_rx_data[76]", "host_rx_data[77]", "host_rx_data[78]", "host_rx_data[79]",
    "host_rx_data[80]", "host_rx_data[81]", "host_rx_data[82]", "host_rx_data[83]",
    "host_rx_data[84]", "host_rx_data[85]", "host_rx_data[86]", "host_rx_data[87]",
    "host_rx_data[88]", "host_rx_data[89]", "host_rx_data[90]", "host_rx_data[91]",
    "host_rx_data[92]", "host_rx_data[93]", "host_rx_data[94]", "host_rx_data[95]",
    "host_rx_data[104]", "host_rx_data[105]", "host_rx_data[106]", "host_rx_data[107]"
]
reason = "request bits 95:64 and 107:104 are zero in every packet, and no part of the cluster reads them"

# HOST LINK CROSSINGS
# Every bit that crosses between clk and host_clk enters a two-flop
# synchronizer. Each synchronizer is reset by its side's force or hold, which
# come from the reset synchronizers and the link's own sequence registers.
[[crossing]]
scheme = "reset"
from = ["rst_n", "host_rst_n"]
reason = "each reset pin enters a two-flop synchronizer of its own domain, which has no reset"

[[crossing]]
scheme = "synchroniser"
from = [
    "u_host_link.u_receive.write_gray*", "u_host_link.u_receive.read_gray*",
    "u_host_link.u_send.write_gray*", "u_host_link.u_send.read_gray*",
]
gated_by = [
    "u_host_link.u_reset.u_core_reset_sync.sync_out*", "u_host_link.u_reset.u_host_reset_seen.sync_out*",
    "u_host_link.u_reset.core_state*", "u_host_link.u_reset.u_host_reset_sync.sync_out*",
    "u_host_link.u_reset.u_core_reset_seen.sync_out*", "u_host_link.u_reset.host_blocked*",
    "u_host_link.u_reset.u_core_clear_seen.sync_out*", "u_host_link.u_reset.u_core_open_seen.sync_out*",
]
reason = "Gray-coded FIFO pointers, one synchronizer a bit, held at zero while the reading side is blocked"

[[crossing]]
scheme = "synchroniser"
from = [
    "u_host_link.u_reset.host_blocked*", "u_host_link.u_reset.host_clear_done*",
    "u_host_link.u_reset.host_needs_clear*", "u_host_link.u_reset.core_state*",
    "u_host_link.u_reset.u_core_reset_sync.sync_out*", "u_host_link.u_reset.u_host_reset_sync.sync_out*",
]
gated_by = [
    "u_host_link.u_reset.u_core_reset_sync.sync_out*", "u_host_link.u_reset.u_host_reset_seen.sync_out*",
    "u_host_link.u_reset.u_host_reset_sync.sync_out*", "u_host_link.u_reset.u_core_reset_seen.sync_out*",
]
reason = "the link's reset sequence: each state bit that the other side reads is one register, synchronized there"

[[crossing]]
scheme = "qualified"
from = ["u_host_link.u_receive.g_entry*", "u_host_link.u_send.g_entry*"]
reason = "FIFO words, written under the write pointer and read only once the synchronized write pointer shows them"
