# SLVT cells come only from the Vt swap on the routed database, so the stages that read that
# database load the SLVT Liberty of their corners as well, before the database.
proc read_slvt_liberty {} {
  foreach corner $::corners {
    foreach group {AO_SLVT_%s_nldm_211120 INVBUF_SLVT_%s_nldm_220122 OA_SLVT_%s_nldm_211120 SIMPLE_SLVT_%s_nldm_211120} {
      set lib $::env(SLVT_LIB_DIR)/asap7sc7p5t_[format $group $corner].lib.gz
      if {[llength $::corners] > 1} {
        read_liberty -corner $corner $lib
      } else {
        read_liberty $lib
      }
    }
  }
}
