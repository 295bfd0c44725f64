# Flow settings for the padded chip nkongsamba, by stage

export DESIGN_NAME := nkongsamba
export FLOW_BUILD ?= build/flow
export NUM_CORES ?= 8

# kit views, all read in place from the PDK
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
export TECH_LEF := $(KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef
export CELL_LEF := $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef
# The full pad view, because the notracks view leaves out the vdd and vss
# rails that run through the pad ring, and the core ring then joins no pad.
export IO_LEF := $(KIT)/sg13g2_io/lef/sg13g2_io.lef
# bond pads as the flow's platform for this kit draws them
export BONDPAD := bondpad_70x70
export BONDPAD_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/$(BONDPAD).lef
export BONDPAD_GDS := $(FLOW_HOME)/platforms/ihp-sg13g2/gds/$(BONDPAD).gds
export SRAM_MACROS := RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
export SRAM_LEFS := $(foreach m,$(SRAM_MACROS),$(KIT)/sg13g2_sram/lef/$(m).lef)

export SLOW_LIBS := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(KIT)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
  $(foreach m,$(SRAM_MACROS),$(KIT)/sg13g2_sram/lib/$(m)_slow_1p08V_125C.lib)
export FAST_LIBS := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(KIT)/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
  $(foreach m,$(SRAM_MACROS),$(KIT)/sg13g2_sram/lib/$(m)_fast_1p32V_m55C.lib)

# synthesis
export CLOCK_PERIOD_PS := 8333
export ABC_DRIVER := sg13g2_buf_4
export ABC_LOAD_FF := 6
# Pads are kept out of mapping, because ABC otherwise takes input pads for buffers.
# The clock gate and the clock mux cells are instantiated by their wrappers only.
export DONT_USE := sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2
export SYNTH_UNITS := msd_core msd_capture msd_ring msd_detector msd_estimator msd_dispatch \
  msd_lane msd_result msd_reply_queue msd_reply_out msd_pps msd_spi msd_regs msd_mbist msd_tap

# floorplan: square die, 16 pads a side, core ring in the 40 um between pads and core
export DIE_SIZE := 2610.0
export CORE_MARGIN := 360
export PAD_OFFSET := 140
export SITE := CoreSite

# macro keep-outs in um
export FIELD_PIN_HALO := 10
export FIELD_HALO := 20
# A channel between the west core edge and the ring field holds the sample
# registers by their pads and the pad wires that pass the field.
export FIELD_WEST_CHANNEL := 80
export MACRO_HALO := 40
export FIELD_CHANNEL := 120
export FIELD_COLUMN_GAP := 20
export FIELD_PAIR_GAP := 40

# scan: flops of the TCK domain stay plain
export SCAN_KEEP_PLAIN := u_tap/* *bsr*

# placement and repair
export PLACE_DENSITY := 0.60
export MIN_ROUTING_LAYER := Metal2
export MAX_ROUTING_LAYER := Metal5
export SETUP_SLACK_MARGIN := 0.0
# Paths that end in an output pad's 4.7 ns keep this much in hand at every
# repair (flow/lib.tcl, set_pad_path_margin).
export PAD_PATH_MARGIN := 0.3
# Register paths read hold at sign-off close to the flow's estimate, while
# SRAM inputs read about 0.14 ns worse (second pass), so the SRAMs' clock
# pins carry a larger margin than the rest.
export HOLD_SLACK_MARGIN := 0.08
export SRAM_HOLD_MARGIN := 0.22
# Extracted loads of long nets were a median 1.26 times the global-route
# estimate on the second pass, so estimated wire capacitance is scaled, and
# repair keeps margins on slew and load and buffers any longer wire.
export WIRE_CAP_SCALE := 1.25
export REPAIR_SLEW_MARGIN := 20
export REPAIR_CAP_MARGIN := 20
export REPAIR_MAX_WIRE := 1000
export TARGET_UTILIZATION := 52

# clock tree: leaves within the kit's fanout limit of 8 and 50 um across.
# A clock gate drives at most 20 fF of registers and wire by a Manhattan
# estimate, where its slow corner slew is about 0.16 ns, and the leaves'
# drivers are sized to the same slew, which keeps the typical corner under
# 150 ps (gated groups of 26 fF read 0.23 ns at the slow corner on a trial
# placement).
export CTS_CLUSTER_SIZE := 8
export GATE_FANOUT := 8
export GATE_MAX_CAP := 0.020
export CLOCK_SLEW_TARGET := 0.16
export CTS_CLUSTER_DIAMETER := 50
export CTS_BUF_DISTANCE := 200
# leaves of free registers more than this early against gated ones get a buffer
export BALANCE_STEP := 0.12
export HALF_BALANCE_STEP := 0.08
export BALANCE_CELL := sg13g2_buf_2
# TCK's rising-edge leaves are delayed to within this of its falling-edge
# registers, and the sample registers' test clock to within this of the
# middle of the core's latencies, both at placement, which leaves room for
# the routed trees under the specification's 0.6 ns of skew
export TCK_BALANCE_STEP := 0.25
# delay cells, about 0.25 and 0.6 ns at the slow corner
export CLOCK_DELAY_CELL := sg13g2_dlygate4sd1_1
export SHIFT_DELAY_CELL := sg13g2_dlygate4sd3_1
export SHIFT_BALANCE_STEP := 0.12
# delay cell for the hold endpoints that repair leaves short at the ECO
export HOLD_DELAY_CELL := sg13g2_dlygate4sd1_1
# register clock pin slew at the slow corner on extracted wires, above which
# the ECO moves the pin to a leaf of the same source with a nearer driver,
# or else gives it a repeater; 0.19 ns at the slow corner reads about 150 ps
# at the typical one
export ECO_CLOCK_SLEW := 0.19
# a net's slew rise for each pin that it takes, and for each micrometre that
# the pin adds to its bounding box's half perimeter, at the slow corner
export ECO_CLOCK_MOVE_SLEW := 0.03
export ECO_CLOCK_SLEW_PER_UM := 0.001
export ECO_CLOCK_REPEATER := sg13g2_buf_16
# tie cells shared by up to this many loads (the kit's fanout limit) within
# this reach (um) of the group's first load
export ECO_TIE_LOADS := 8
export ECO_TIE_REACH := 100
# a gate on the spi_miso or bist_done path slower than this at the slow
# corner, after the ECO's setup repair, gets a buffer beside it
export PAD_GATE_DELAY := 0.8
export PAD_GATE_BUFFER := sg13g2_buf_8

# the kit's slew limit at the slow corner (default_max_transition), and the
# buffer that the slew stage puts beside a driver over it less
# REPAIR_SLEW_MARGIN percent on the routed chip's extracted wires
export SLEW_LIMIT := 2.5074
export SLEW_BUFFER := sg13g2_buf_8

# fill cells: plain ones only
export FILL_CELLS := sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1

# GDS: cell layouts from the kit, the bond pad's from the flow's platform
export CELL_GDS := $(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds
export IO_GDS := $(KIT)/sg13g2_io/gds/sg13g2_io.gds
export SRAM_GDS := $(foreach m,$(SRAM_MACROS),$(KIT)/sg13g2_sram/gds/$(m).gds)
export GDS_LAYER_MAP := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map
