# Array tile constraints in scan shift

set ::TIMING_MODE shift
source [file join [file dirname [info script]] xcor_tile.sdc]
