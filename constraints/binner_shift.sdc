# Binner scan shift mode

set period 20.0
set test_mode 1

# Leave the shift enable free, so that its paths to the scan and clock gate
# enables are timed at the south budget of this period, and the capture
# paths at this period too
set scan_state free

# Keep each side's share of the period
foreach {side percent} {west 65 east 45 south 50 north 40} {
  set budget($side) [expr {$period * $percent / 100.0}]
}

source [file join [file dirname [info script]] binner_common.sdc]
