source flow/settings.tcl
source [file join $hook_dir hooks.tcl]
