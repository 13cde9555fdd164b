set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set srams {RM_IHPSG13_2P_1024x32_c2_bm_bist RM_IHPSG13_1P_1024x32_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist}

# LIBERTY
# Each stage names its corners in ::corners before sourcing this file.
set cell_views {slow sg13g2_stdcell_slow_1p08V_125C typ sg13g2_stdcell_typ_1p20V_25C fast sg13g2_stdcell_fast_1p32V_m40C}
set sram_views {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}
define_corners {*}$::corners
foreach corner $::corners {
  read_liberty -corner $corner $platform_dir/lib/[dict get $cell_views $corner].lib
  foreach sram $srams {
    read_liberty -corner $corner $sram_dir/lib/${sram}_[dict get $sram_views $corner].lib
  }
}

# CELLS KEPT OUT OF REPAIR
# The platform's list, plus the flops that the specification does not use:
# every register is a scan flop sg13g2_sdfrbp_1. Stages apply it once the
# design is linked.
set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2
  sg13g2_dfrbpq_* sg13g2_sdfrbpq_* sg13g2_sdfrbp_2 sg13g2_sdfbbp_1}
