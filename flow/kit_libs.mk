# The kit's own Liberty views of the standard cells, pads and SRAMs, per corner

KIT_LIB = $(PDK_ROOT)/ihp-sg13g2/libs.ref
KIT_MACROS = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
kit_libs = $(KIT_LIB)/sg13g2_stdcell/lib/sg13g2_stdcell_$(1).lib $(KIT_LIB)/sg13g2_io/lib/sg13g2_io_$(2).lib \
	$(foreach macro,$(KIT_MACROS),$(KIT_LIB)/sg13g2_sram/lib/$(macro)_$(3).lib)
KIT_SLOW_LIBS = $(call kit_libs,slow_1p08V_125C,slow_1p08V_3p0V_125C,slow_1p08V_125C)
KIT_FAST_LIBS = $(call kit_libs,fast_1p32V_m40C,fast_1p32V_3p6V_m40C,fast_1p32V_m55C)
KIT_TYP_LIBS = $(call kit_libs,typ_1p20V_25C,typ_1p2V_3p3V_25C,typ_1p20V_25C)
