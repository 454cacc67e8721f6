# Every failing setup and hold endpoint of one finished level

source [file join [file dirname [info script]] timing_common.tcl]
set corner $::env(TIMING_CORNER)
set out $::env(TIMING_OUT)
load_layout $corner $::env(TIMING_ODB) $::env(TIMING_SPEF) $::env(TIMING_SDC)
check_annotation $out/annotation_$corner.txt
foreach side {max min} {
  write_failing_paths $side $out/[expr {$side eq "max" ? "setup" : "hold"}]_$corner.txt
}
finish
