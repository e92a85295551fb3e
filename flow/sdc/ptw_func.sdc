set ptw_mode func
source [file join [file dirname [info script]] ptw.sdc]
