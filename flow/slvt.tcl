# SLVT cells come from the tree stage's clock buffers and the Vt swap on the routed database.
# Each session reads their Liberty once, before the database.
proc read_slvt_liberty {} {
  if {[info exists ::slvt_liberty_read]} {
    return
  }
  set ::slvt_liberty_read 1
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
