# The 1.2 GHz grade (833 ps): the same RTL, outline, pins, memories and grid as the 1.05 GHz
# grade, built in its own folder from its own constraints. Read by flow/grade.mk ahead of the
# flow, so that every setting here stands in for the default's.

GRADE_BUILD := build/1200
BANK_BUILD := $(GRADE_BUILD)/tsu_bank
TOP_BUILD := $(GRADE_BUILD)/tsu_top
VIEWS_BUILD := $(GRADE_BUILD)/views
CHECKS_BUILD := $(GRADE_BUILD)/checks
IR_BUILD := $(GRADE_BUILD)/ircheck
RESULTS_BUILD := $(GRADE_BUILD)/results
HOLD_BUILD := $(GRADE_BUILD)/hold
FLAT_BUILD := $(GRADE_BUILD)/flat
AIM_GAP_BUILD := $(GRADE_BUILD)/aim_gap
EQUIV_BUILD := $(GRADE_BUILD)/equiv
TEST_BUILD := $(GRADE_BUILD)/test_checks

# Constraints and sign-off. The shift mode is the same 10 ns at both grades.
BANK_SDC_FUNC := flow/sdc/tsu_bank_1200_func.sdc
TOP_SDC_FUNC := flow/sdc/tsu_top_1200_func.sdc
SIGNOFF_BANK_CONFIG := signoff/tsu_bank_1200.toml
SIGNOFF_TOP_CONFIG := signoff/tsu_top_1200.toml
BANK_LIMITS := signoff/tsu_bank_1200.limits.toml
TOP_LIMITS := signoff/tsu_top_1200.limits.toml
IR_RUN := build/signoff/tsu_top_1200
IR_LIMITS := $(TOP_LIMITS)

# Hand-off documents and pictures of the grade
PIN_ORDER_RST := doc/pin_order_1200.rst
INSERTION_RST := doc/insertion_1200.rst
PIN_ORDER_TITLE := Pin order of the engine edges, 1.2 GHz grade
INSERTION_TITLE := Clock insertion at the engine ports, 1.2 GHz grade
PICTURE_SUFFIX := _1200

# Top: clock tree. The top's clock nets run mostly on M7. An estimate on M5 read the register tree
# 45 ps and the banks' clock pins 34 ps slower than the routed tree's extraction, so the delay
# buffers that line the two levels up were placed on a wrong gap, and the levels came out 40 ps
# apart. On M7 the estimate is within 1 ps and 6 ps of the extraction.
TOP_CLOCK_WIRE_LAYER := M7

# Top: power grid. The register files' own pins carry their drop to the grid, so the M5 straps over
# them come twice as close, which halves the run along each M4 pin to a via.
TOP_MEMORY_STRAP_M5_PITCH := 1.08

# Top: routing. Global routing leaves up to six gcell edges one track over beside the reorder
# memories, where the doubled straps stand, and the detailed router clears them.
TOP_ROUTE_OVERFLOW_MAX := 8

# Top: hold after routing. Sign-off's extraction reads the upper clock wires slower than the
# flow's, and the gap differs by class of endpoint (runs/top-hold-gap.rst). The port budgets'
# reference is picked again on extracted wires, as sign-off picks it. The ECO stage keeps the
# widest margin that a class needs, and the trim takes each class down to the largest drop measured
# on the release 1.2 layout and two builds of the grade, plus a little over 1 ps. Registers
# and input ports take the trim's own margin. Output ports and memory pins read more hold at
# sign-off than in the flow, or at most 2 ps less, where they come near the margin.
TOP_EXTRACTED_SETTINGS := PORT_REFERENCE_ON_WIRES TRIM_CLASS_MARGINS
TOP_PORT_REFERENCE_ON_WIRES := 1
TOP_ECO_HOLD_MARGIN := 12
TOP_TRIM_HOLD_MARGIN := 10
TOP_TRIM_CLASS_MARGINS := bank_pins 12 scan_inputs 9 memory_pins 4 output_ports 4
