# Wide-macro derivative, load mode: the partition has no load_mode pin, so it is timed as in run mode

source [file join [file dirname [info script]] run.sdc]
