# arf_top, scan shift mode
set sdc_mode shift
source [file join [file dirname [info script]] arf_top.sdc]
