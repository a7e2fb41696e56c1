# Window-start revision: the base's limits, its own sources, netlist and layout
include = ["signoff/leie_demod.limits.toml", "signoff/leie_demod.power.toml"]
name = "leie_demod_eco"
design = "build/window_start/src/design.json"

[files]
synth = "build/window_start/synth/leie_demod.v"
odb = "build/window_start/final/leie_demod.odb"
gds = "build/window_start/final/leie_demod.gds"

# Metal only: the base's cells, places and fill, its ports, pins, outline
# and clock tree, and the TopMetal1 straps stay as they are. The revision's
# flops are spare flops that were clock sinks from the start, so the tree
# needs no exception.
[frozen]
start = "build/leie_demod/final/leie_demod.odb"
keep = ["ports", "base_layers", "placement", "pins", "pin_order", "outline", "clock_tree"]
layers = ["TopMetal1"]
# Yosys's memory passes named the LLR unit's transition sums as 4 words of
# 48 bits in the base's synthesis and as 16 words of 12 bits in the
# revision's, and sign-off reads each RTL the same way, so the revision
# renames those flops in place to its own RTL's names
# (rename_register_words in flow/eco_window_patch.tcl). placement and
# clock_tree then count each as removed and added.
except = ["u_trellis_engine.u_llr_unit.transition*"]
reason = "the revision renames the LLR unit's transition flops in place to its own RTL's array names; scripts/eco_count.py --metal-only pairs each with its base cell by master, place, orientation and the nets on every pin, and fails on any that moved, and the rtl check proves them against the revision's RTL"

# The sheet's disturbance limits; moved and resized together are held to 300
# by scripts/eco_count.py
[[goal]]
figure = "cells_added"
max = 150

[[goal]]
figure = "cells_moved"
max = 300

[[goal]]
figure = "cells_resized"
max = 300

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Scan chains are stitched after placement, so the synthesized netlist has none
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the placement stage; functional mode holds scan_en low"

# The widest register holds 24 bits, so the top byte of the APB data buses carries nothing
[[allow]]
what = "constant_output"
names = ["prdata[24]", "prdata[25]", "prdata[26]", "prdata[27]", "prdata[28]", "prdata[29]", "prdata[30]", "prdata[31]"]
reason = "no register of the map is wider than 24 bits, so prdata bits 31 to 24 always read 0 (Interface Specification, section Registers)"

[[allow]]
what = "unread_input"
names = ["pwdata[24]", "pwdata[25]", "pwdata[26]", "pwdata[27]", "pwdata[28]", "pwdata[29]", "pwdata[30]", "pwdata[31]"]
reason = "no register of the map is wider than 24 bits, so writes ignore pwdata bits 31 to 24 (Interface Specification, section Registers)"

# Crossings between clk and apb_clk, all inside config_cdc
[[crossing]]
scheme = "synchroniser"
from = ["u_config_cdc.config_request", "u_config_cdc.status_ack", "u_config_cdc.config_ack", "u_config_cdc.config_missing", "u_config_cdc.status_request"]
gated_by = ["u_config_cdc.apb_ready", "u_config_cdc.core_ready"]
reason = "four-phase request and acknowledge of the configuration and status crossings, each through a two-flop synchronizer cleared by the link reset"

[[crossing]]
scheme = "qualified"
from = ["u_config_cdc.held_config", "u_config_cdc.held_status"]
reason = "held buses, loaded before the request rises and stable until the acknowledge is seen; the receiving registers load through a clock gate whose enable follows the synchronized request"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n", "apb_rst_n", "u_core_reset.second_stage", "u_apb_reset.second_stage"]
reason = "each reset pin reaches only its own reset synchronizer, and each side sees the other side's synchronized reset through a reset synchronizer of its own"

[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["rst_n", "apb_rst_n"]
reason = "test_mode bypasses the reset synchronizers, so in shift mode the reset pins reach the registers directly and are held inactive by the tester"

# Coverage
[[coverage.exclude]]
module = "matched_filter"
text = ["6'd0: mf_coefficient", "6'd1: mf_coefficient", "6'd6: mf_coefficient", "6'd7: mf_coefficient", "6'd8: mf_coefficient", "6'd9: mf_coefficient", "6'd14: mf_coefficient", "6'd15: mf_coefficient", "6'd16: mf_coefficient", "6'd17: mf_coefficient", "6'd22: mf_coefficient", "6'd23: mf_coefficient", "6'd24: mf_coefficient", "6'd25: mf_coefficient", "6'd30: mf_coefficient", "6'd31: mf_coefficient", "6'd32: mf_coefficient", "6'd33: mf_coefficient", "6'd38: mf_coefficient", "6'd39: mf_coefficient", "6'd40: mf_coefficient", "6'd41: mf_coefficient", "6'd46: mf_coefficient", "6'd47: mf_coefficient", "6'd48: mf_coefficient", "6'd49: mf_coefficient", "6'd54: mf_coefficient", "6'd55: mf_coefficient", "6'd56: mf_coefficient", "6'd57: mf_coefficient", "6'd62: mf_coefficient", "6'd63: mf_coefficient"]
reason = "MF_TAPS 4 uses the central taps 2 to 5 of the 8-tap coefficient table; the outer taps are reached only at MF_TAPS 6 or 8"

[decks]
extra_rules = false
