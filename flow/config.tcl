# Leie-DEMOD implementation settings by stage

# Kit
set KIT $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set TECH_LEF $KIT/sg13g2_stdcell/lef/sg13g2_tech.lef
set CELL_LEF $KIT/sg13g2_stdcell/lef/sg13g2_stdcell.lef
set CELL_LIB_SLOW $KIT/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set CELL_LIB_FAST $KIT/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
set MACROS {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist}
set MACRO_LEFS {}
set MACRO_LIBS_SLOW {}
set MACRO_LIBS_FAST {}
foreach macro $MACROS {
    lappend MACRO_LEFS $KIT/sg13g2_sram/lef/$macro.lef
    lappend MACRO_LIBS_SLOW $KIT/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
    # The SRAM views stop at -55 C, the cells at -40 C. Both are the kit's fast corner.
    lappend MACRO_LIBS_FAST $KIT/sg13g2_sram/lib/${macro}_fast_1p32V_m55C.lib
}

# Synthesis
set FLOP_CELL sg13g2_dfrbpq_1
set SCAN_FLOP_CELL sg13g2_sdfrbpq_1
set TIE_HIGH {sg13g2_tiehi L_HI}
set TIE_LOW {sg13g2_tielo L_LO}
set SYNTH_BUFFER {sg13g2_buf_1 A X}
set ABC_DRIVER sg13g2_buf_4
set ABC_LOAD_FF 6
set DONT_USE {
    sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold
    sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1
    sg13g2_antennanp sg13g2_tiehi sg13g2_tielo
}

# Floorplan
set CORE_UTILIZATION 52
set UTILIZATION_TOLERANCE 4
set OUTLINE_RATIO 1.5
# Core fixed at RTL freeze from the frozen netlist: 502,005 um2 of scan-replaced
# cells and 731,387 um2 of macros at 52%, 1.5 to 1. Left empty, the core is
# sized from CORE_UTILIZATION at OUTLINE_RATIO on whatever netlist is read.
set CORE_SIZE {1886.2 1257.5}
set CORE_MARGIN 10
set SITE CoreSite
set ROW_HEIGHT 3.78
set TRACK_PITCH_X 0.48
set TRACK_PITCH_Y 0.42
set TRACK_LAYERS {Metal1 Metal2 Metal3 Metal4 Metal5}
set KEEPOUT_SIZE 120
set KEEPOUT_LAYERS {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}
set STRIP_MACRO_GAP 14
set ALPHA_REORDER_GAP 60
set S4_WEST_SHIFT 130
set MACRO_HALO 4
set ROW_MIN_WIDTH 30
set PIN_ROW_DEPTH 50
set FRONT_END_DENSITY_MAX 70
set TIE_MAX_LOADS 8
set TIE_SPAN 40

# Macros by strip, south to north, each strip west to east
set STRIPS {
    S1 MX {u_ring_bwd_first u_ring_bwd_second}
    S2 R0 {u_alpha u_reorder}
    S3 R0 {u_ring_fwd_first u_ring_fwd_second}
    S4 R0 {u_ring_acq_first u_ring_acq_second}
}
# Alpha turns its pins north to the forward ACS, the reorder buffer south to the output stage
set MACRO_ORIENT {u_alpha MX}

# Pins
set PIN_LAYER_VERTICAL Metal2
set PIN_LAYER_HORIZONTAL Metal3
set PIN_LAYERS {Metal2 Metal3 Metal4 Metal5}
set PIN_PITCH_WEST 8.4
set PIN_PITCH_EAST 8.4
set PIN_PITCH_SOUTH 4.32
set WEST_PINS {ddc_valid ddc_data[*]}
set EAST_PINS {llr_valid llr_data[*]}
set SOUTH_PINS {
    paddr[*] psel penable pwrite pwdata[*] prdata[*] pready pslverr
    apb_clk apb_rst_n clk rst_n frame_start
    test_mode scan_en scan_in[*] scan_out[*]
}

# Power grid
set RAIL_WIDTH 0.44
set TM1_WIDTH 4.0
set TM1_PITCH 50.0
set TM1_OFFSET 12.0
# Macro straps are laid out in the macro's own frame, where VDD! ends at 47.0 um
# and VDDARRAY! starts at 53.4 um. VDD at 12, 68 and 124 um lands on both.
set MACRO_M5_WIDTH 2.0
set MACRO_M5_PITCH 56.0
set MACRO_M5_OFFSET 12.0

# Scan
set SCAN_CORE_CHAINS 7
set SYNC_FIRST_STAGE {*.first_stage*}

# Placement
set MIN_ROUTING_LAYER Metal2
set MAX_ROUTING_LAYER Metal5
set PLACE_DENSITY 0.60
# Placement wire capacitance against the platform's set_wire_rc (flow/wire_rc.tcl)
set WIRE_CAP_SCALE 1.4
set LAYER_ADJUSTMENT {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set MAX_TRANSITION 0.75
# Each ACS, with its loop's logic and the registers that launch into it, is
# drawn into one box after global placement, at this share of the box's area.
# The box keeps clear of the pin-row fences (run record "ACS boxes clear of
# the pin rows").
set ACS_UNITS {u_acs_fwd u_acs_acq u_acs_bwd}
set ACS_CLUSTER_DENSITY 0.55
set REPAIR_DONT_USE {sg13g2_buf_1}
# Pin-row buffers: the cell after a capture flop, the cell in front of an SRAM
# input, and the span (um) beyond which a net gets one (flow/clusters.tcl)
set PIN_ROW_BUFFERS {sg13g2_buf_8 sg13g2_buf_4 150}
set PORT_BUFFER sg13g2_buf_2
