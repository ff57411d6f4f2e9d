# Binner functional mode

set period 8.51
array set budget {west 5.53 east 3.83 south 4.26 north 3.40}
set scan_state 0
set test_mode 0
if {[info exists ::binner_scan_free]} {
  set scan_state free
  unset ::binner_scan_free
}

source [file join [file dirname [info script]] binner_common.sdc]
