# Liberty of one corner: kit cells (RVT, LVT), SRAM and, at the top, the slice
proc corner_libraries {corner} {
  set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
  set tag [dict get {slow SS typical TT fast FF} $corner]
  set files {}
  foreach vt {R L} {
    foreach group {AO INVBUF OA SIMPLE} {
      lappend files {*}[glob $lib_dir/asap7sc7p5t_${group}_${vt}VT_${tag}_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_${group}_${vt}VT_${tag}_nldm_220122.lib.gz]
    }
    lappend files {*}[glob $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${tag}_nldm_*.lib]
  }
  lappend files $lib_dir/fakeram_256x64.lib
  if {[info exists ::env(BLOCK_VIEWS)]} {
    lappend files $::env(BLOCK_VIEWS)/harq_slice_${tag}.lib
  }
  return $files
}
