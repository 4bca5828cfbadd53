set bist_enable 1
source [file join [file dirname [info script]] radome_fsi_operating.sdc]
