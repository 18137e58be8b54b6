# Speed grades of the block. The 1.05 GHz grade is make's default and keeps its names, constraints
# and build folder. Another grade (GRADE=1200) reads its own file ahead of the flow: its build
# folder, constraints, sign-off configurations and the settings that differ from the default's.

GRADE ?= 1050
GRADES := 1050 1200
ifeq ($(filter $(GRADE),$(GRADES)),)
$(error GRADE=$(GRADE) is none of $(GRADES))
endif
ifneq ($(GRADE),1050)
include flow/grade_$(GRADE).mk
endif

SIGNOFF_BANK_CONFIG ?= signoff/tsu_bank.toml
SIGNOFF_TOP_CONFIG ?= signoff/tsu_top.toml
BANK_LIMITS ?= signoff/tsu_bank.limits.toml
TOP_LIMITS ?= signoff/tsu_top.limits.toml
