# Release 1.1 constraints: release 1.0's, and the set pins of the reset synchronizers
source [file join [file dirname [info script]] .. .. .. flow sdc func.sdc]
source [file join [file dirname [info script]] reset_sets.sdc]
