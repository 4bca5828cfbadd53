set bist_enable 1
source [file join [file dirname [info script]] fsi_core_operating.sdc]
