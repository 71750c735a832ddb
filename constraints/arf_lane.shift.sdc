# arf_lane, scan shift mode
set sdc_mode shift
source [file join [file dirname [info script]] arf_lane.sdc]
