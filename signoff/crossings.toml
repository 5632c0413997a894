# resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
reason = "rst_n enters only the reset synchronizers of clk_wb, clk_nb, clk_core and aclk. The test-mode bypass that passes it on directly is held off in both functional modes."

[[crossing]]
scheme = "reset"
from = ["aresetn"]
reason = "aresetn enters only its two synchronizers, in aclk for the channel clear and in clk_core for the window service."

# control bits into the core
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.ctrl_enable_reg", "select_narrowband_reg"]
reason = "CTRL.ENABLE and CTRL.CLOCK_SELECT are aclk flops. Each is taken into clk_core by its own two-flop brx_sync, and the select by a second one in clk_wb at the clock mux."

# core status into aclk
[[crossing]]
scheme = "synchroniser"
from = ["running_reg", "active_narrowband_reg", "core_enable_reg", "u_clock_mux.core_reset_sync_n_reg"]
reason = "STATUS.RUNNING, STATUS.CLOCK_ACTIVE, the enable taken by the core and the core-ready flag are single core flops, each read in aclk through a two-flop brx_sync."

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.event_toggle[*]_reg"]
reason = "Every core event flips its own toggle flop, which aclk reads through a two-flop brx_sync and turns back into a one-cycle edge."

# window handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.u_window_req_sync.d_reg", "u_regs.core_served_tag_reg"]
reason = "The window request and its answer are tag flops that change once for each access. Each is taken through a two-flop brx_sync on the other side."

# clock mux claim
[[crossing]]
scheme = "synchroniser"
from = ["u_clock_mux.u_claim_sync.d_reg"]
reason = "The wideband claim is a falling-edge clk_wb flop. The narrowband side takes it through a two-flop brx_sync before it sets the clk_nb gate enable."

[[crossing]]
scheme = "synchroniser"
from = ["u_clock_mux.nb_enable_reg"]
reason = "The narrowband gate enable is a falling-edge clk_nb flop. The wideband side takes it through the two-flop brx_sync u_nb_enable_sync before it starts clk_wb, and clk_core takes it for STATUS.CLOCK_ACTIVE through u_active_sync."

# configuration shadows
[[crossing]]
scheme = "qualified"
from = ["u_regs.threshold_register[*]_reg", "u_regs.gap_register[*]_reg", "u_regs.ratio_register[*]_reg", "u_regs.lane_enable_register[*]_reg", "u_regs.phase_register[*]_reg", "u_regs.burst_chips_register[*]_reg", "u_regs.step_register[*]_reg", "u_regs.timing_phase_register[*]_reg", "u_regs.kp_register[*]_reg", "u_regs.ki_register[*]_reg"]
reason = "The core shadows of THRESHOLD to LOOP_GAIN load only while the synchronized enable is low and hold while it is high. A write that sets CTRL.ENABLE is answered only after the core has taken it, and no other write can come between, so the fields are steady when the shadows close."

# doppler word
[[crossing]]
scheme = "qualified"
from = ["u_regs.doppler_capture[*]_reg"]
reason = "The Doppler capture loads on the core edge that flips the burst-done toggle and then holds for at least 16 core cycles. LAST_DOPPLER takes it on the edge of that toggle after the synchronizer."

# window answer
[[crossing]]
scheme = "qualified"
from = ["u_regs.core_rdata[*]_reg", "u_regs.core_refused_reg"]
reason = "The read word and the refusal flag are set no later than the core edge that returns the served tag, and hold until the next request. aclk takes them into RDATA, RRESP and BRESP only when the synchronized tag matches its own."

# window fields at the template pins
# the held fields of u_regs keep the names of the lane's window ports in the netlist
[[crossing]]
scheme = "other"
from = ["gen_lane[*].u_lane.win_addr[*]_reg", "gen_lane[*].u_lane.win_wdata[*]_reg", "gen_lane[*].u_lane.win_wmask[*]_reg"]
to = ["gen_lane[*].u_lane.sram_addr[*]_reg", "gen_lane[*].u_lane.sram_wdata[*]_reg", "gen_lane[*].u_lane.sram_mask[*]_reg"]
reason = "The lane's template pin flops take the window address, word and mask on every core cycle without an enable. The template SRAM acts on them only when its select and write are high, and these follow the request raised by the synchronized window tag. The held fields change only on the aclk edge that flips that tag, and have been steady for at least two core cycles when the SRAM takes them."

# window fields elsewhere
[[crossing]]
scheme = "qualified"
from = ["u_regs.win_select[*]_reg", "gen_lane[*].u_lane.win_write_reg", "gen_lane[*].u_lane.win_addr[*]_reg", "gen_lane[*].u_lane.win_wdata[*]_reg", "gen_lane[*].u_lane.win_wmask[*]_reg"]
reason = "The held window fields load on the aclk edge that flips the request tag and stay unchanged until the core answers. The core takes them only under the one-cycle request that the synchronized tag raises. That request gates the select and write of the template and the NCO table, and the table pins load only on the grant that follows it."
