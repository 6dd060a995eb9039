foreach library {macros pins scan checks reports} {
  source $::env(FLOW_LIB)/$library.tcl
}
