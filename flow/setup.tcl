source flow/settings.tcl
source flow/checks.tcl
source flow/spare_record.tcl
set build $::env(BUILD)
set platform $::env(PLATFORM_DIR)
set_thread_count $::env(THREADS)

# views
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set rams {fakeram_256x128 fakeram7_256x32}
foreach ram $rams {
  read_lef $platform/lef/$ram.lef
}

source $platform/liberty_suppressions.tcl
suppress_message STA 1111
define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
  foreach vt {RVT LVT SLVT} {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_$date.lib.gz
    }
    read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
  }
  # rams have a typical view only
  foreach ram $rams {
    read_liberty -corner $corner $platform/lib/NLDM/$ram.lib
  }
}

proc read_constraints {} {
  global platform
  set ::core_period $::env(CLOCK_PERIOD_PS)
  # cells kept out of repair
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_ASAP7_75t_R}
  # scan enable left free, so that shift paths get hold repair
  set ::flow_scan_free 1
  read_sdc_checked $::env(FUNC_SDC)
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  # the platform gives M8 and M9 no resistance, which stops grid analysis
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
}
