# arf_lane, functional mode
set sdc_mode func
source [file join [file dirname [info script]] arf_lane.sdc]
