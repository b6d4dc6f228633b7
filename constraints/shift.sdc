set bethel_mode shift
source [file join [file dirname [info script]] bethel_doa.sdc]
