# cell views of one corner alone: with several loaded, OpenSTA mixes their delays
proc read_corner_libraries {platform corner} {
  source $platform/liberty_suppressions.tcl
  suppress_message STA 1111
  set tag [dict get {slow SS typical TT fast FF} $corner]
  foreach vt {RVT LVT SLVT} {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_$date.lib.gz
    }
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
  }

  # rams have a typical view only
  foreach ram {fakeram_256x128 fakeram7_256x32} {
    read_liberty $platform/lib/NLDM/$ram.lib
  }
}
