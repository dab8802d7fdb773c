# IHP SG13G2 views

KIT_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
KIT_SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

export KIT_PLATFORM
export KIT_TECH_LEF := $(KIT_PLATFORM)/lef/sg13g2_tech.lef
export KIT_CELL_LEF := $(KIT_PLATFORM)/lef/sg13g2_stdcell.lef
export KIT_SLOW_LIB := $(KIT_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
export KIT_FAST_LIB := $(KIT_PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
export KIT_TYP_LIB := $(KIT_PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
export KIT_RC_TCL := $(KIT_PLATFORM)/setRC.tcl
export KIT_LYT := $(KIT_PLATFORM)/sg13g2.lyt
export KIT_CELL_GDS := $(KIT_PLATFORM)/gds/sg13g2_stdcell.gds

# Keep the resizer off probe, hold and clock-gate cells
export KIT_DONT_USE := sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2

# Take a macro view from the platform first, then from the PDK
macro_view = $(firstword $(wildcard $(KIT_PLATFORM)/$(2)/$(1)$(3) $(KIT_SRAM)/$(2)/$(1)$(3)))

# Take Liberty from the PDK, since the platform's copies of the 256x48 and 256x64
# views give A_DOUT a max_capacitance of 6.4e-14 pF, which stops the resizer
macro_lib = $(firstword $(wildcard $(KIT_SRAM)/lib/$(1)$(2) $(KIT_PLATFORM)/lib/$(1)$(2)))

export MACRO_LEFS := $(foreach m,$(MACROS),$(call macro_view,$(m),lef,.lef))
export MACRO_GDS := $(foreach m,$(MACROS),$(call macro_view,$(m),gds,.gds))
export MACRO_SLOW_LIBS := $(foreach m,$(MACROS),$(call macro_lib,$(m),_slow_1p08V_125C.lib))
export MACRO_FAST_LIBS := $(foreach m,$(MACROS),$(call macro_lib,$(m),_fast_1p32V_m55C.lib))
export MACRO_TYP_LIBS := $(foreach m,$(MACROS),$(call macro_lib,$(m),_typ_1p20V_25C.lib))

# Every kit macro that the RTL names, read by synthesis as a black box
KIT_MACROS := RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
export SYNTH_MACRO_LIBS := $(foreach m,$(KIT_MACROS),$(call macro_lib,$(m),_slow_1p08V_125C.lib))
