# Flow settings

foreach part {common floorplan scan grid place cts route} {
  source [file join [file dirname [info script]] settings $part.tcl]
}
