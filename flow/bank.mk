# Lock bank settings, by stage

BANK_TOP ?= tsu_bank
BANK_SDC_FUNC ?= flow/sdc/tsu_bank_func.sdc
BANK_SDC_SHIFT ?= flow/sdc/tsu_bank_shift.sdc

# Synthesis
BANK_SYNTH_SOURCES ?= $(sort $(wildcard rtl/tsu_*.v))
BANK_SYNTH_INCLUDES ?= $(wildcard rtl/*.vh)

# Floorplan. At D = 10 synthesis gives 2,670 um2 of cells, and the first placement on a
# 7,340 um2 core came to 69.3% with scan flops, port buffers and repair. The 62% target then
# needs 8,200 um2. With the height at 0.8 times the width plus 11 um, which keeps the top's
# die at 1.6 times taller than wide, that is 94.6 x 86.7 um, and the 87 um edge takes the
# 632 pins 0.14 um apart on two layers.
BANK_CORE_WIDTH ?= 94.608
BANK_CORE_HEIGHT ?= 86.67
BANK_CORE_MARGIN ?= 1.08
BANK_PLACE_SITE ?= asap7sc7p5t

# Scan
BANK_SCAN_ENABLE ?= scan_en
BANK_SCAN_BAND ?= 5.4
BANK_SCAN_IN_PREFIX ?= scan_in
BANK_SCAN_OUT_PREFIX ?= scan_out

# Memories in three columns of two, the lock tables outermost and the waiter tables next to
# the pipeline, since a release right behind a release reads NEXT from NEXT's own output.
# The channels between columns hold rows for the memories' input and output logic.
BANK_MACRO_MASTER ?= fakeregfile_128x64
BANK_MACRO_ORDER ?= *u_lock_memory_* *u_next_memory* *u_tag_memory*
BANK_MACRO_PER_COLUMN ?= 2
BANK_MACRO_CHANNEL ?= 8
BANK_MACRO_GAP ?= 1

# Taps at most 30 um from any cell along its wells
BANK_TAP_CELL ?= TAPCELL_ASAP7_75t_L
BANK_TAP_DISTANCE ?= 25
BANK_MACRO_HALO_X ?= 1
BANK_MACRO_HALO_Y ?= 1

# Power grid
BANK_GRID_M5_PITCH ?= 5.4
BANK_GRID_M5_OFFSET ?= 0.3
BANK_GRID_M6_PITCH ?= 5.4
BANK_GRID_M6_OFFSET ?= 0.513
BANK_GRID_MACRO_HALO ?= 0.5
BANK_GRID_MACRO_M5_PITCH ?= 2.16
BANK_GRID_MACRO_M5_OFFSET ?= 1

# Pins
BANK_CLOCK_PORT ?= clk
BANK_PIN_LAYERS ?= M4 M6
BANK_PIN_LENGTH ?= 0.2
BANK_PIN_MARGIN ?= 2

# Placement
BANK_PLACE_DENSITY ?= 0.7
BANK_PORT_BUFFER ?= BUFx4_ASAP7_75t_L
BANK_SETUP_MARGIN ?= 0

# Clock tree on M5, whose wires have 19 ohm/um where the platform's estimate takes 51. The
# bank's share of the insertion is about 250 ps, and the top's skew limit of 120 ps covers
# both levels, so the tree is held to a small skew of its own. The tree is built at the slow
# corner for a clock-pin slew of 60 ps, which sign-off reads as about 42 ps at the typical corner
# against its limit of 60 ps. An aim of 50 ps took 13 um2 more of clock buffers. Each memory's
# clock buffer is fed from the second level above a free leaf buffer, since the memories have
# no clock gate ahead of them and most flops do, and then moves up the tree towards the lead
# (ps) ahead of the registers' mean, since every memory input asks 50 ps of hold.
BANK_CLOCK_WIRE_LAYER ?= M5
BANK_CTS_BUFFERS ?= BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
BANK_CTS_ROOT_BUFFER ?= BUFx12_ASAP7_75t_L
BANK_CTS_MAX_SKEW ?= 30
BANK_CTS_MAX_SLEW ?= 60
BANK_CTS_MEMORY_FEED_LEVEL ?= 2
BANK_CTS_MEMORY_LEAD ?= 20

# Each clock gate drives about 33 flops, and the tree builder sized most of them to the
# double-width DC gates, 0.70 um2 each against 0.32 for ICGx5. These came to 130 um2, 1.6% of
# the core. Without them, a smaller gate and a buffer behind it take about half that.
BANK_CLOCK_GATE_DONT_USE ?= ICG*DC_ASAP7*

# Hold repair pads ends that meet hold by little unless the margin is just under zero. The
# memories ask 50 ps of hold and inputs may change 50 ps after the mean clock arrival. The cap
# stays well above what the repair adds.
BANK_HOLD_MARGIN ?= -0.01
BANK_HOLD_BUFFER_PCT ?= 60

# Routing. Signals use M2 to M6 and M1 only inside the cells' pins, clocks M4 to M6. The
# keep-out reaches from the memories' M4 obstruction to just past their pin edge.
BANK_ROUTE_LAYERS ?= M2-M6
BANK_ROUTE_CLOCK_LAYERS ?= M4-M6
BANK_ROUTE_ADJUSTMENT ?= 0.25
BANK_MACRO_PIN_KEEPOUT_LAYER ?= M5
BANK_MACRO_PIN_KEEPOUT_INNER ?= 0.076
BANK_MACRO_PIN_KEEPOUT_OUTER ?= 0.01

# Hold trim on the routed bank. A hold cell comes out, or makes way for a quicker delay cell,
# where its extracted hold slack at both corners pays for the delay it takes with it and leaves
# the margin (ps).
BANK_TRIM_BATCHES ?= 3
BANK_TRIM_HOLD_MARGIN ?= 5

# Finish. Only the plain fillers of both Vt, whose metal is the rails alone, go in after
# routing.
BANK_FILL_CELLS ?= FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
BANK_GDS_ALLOW_EMPTY ?= fakeregfile_.*
