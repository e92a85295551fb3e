set ptw_mode bist
source [file join [file dirname [info script]] ptw.sdc]
