set ptw_mode shift
source [file join [file dirname [info script]] ptw.sdc]
