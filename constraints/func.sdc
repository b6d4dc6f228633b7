set bethel_mode func
source [file join [file dirname [info script]] bethel_doa.sdc]
