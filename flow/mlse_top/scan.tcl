source flow/lib/scan.tcl

# The ring domain reaches its flops through the test clock mux, where the
# trace of flow/lib/scan.tcl stops with an error. Those flops are given the
# port on the mux's functional input. Any other cell of the mux's type on a
# clock path would be taken for the mux too.
rename scan_clock_port scan_clock_port_through_buffers

proc scan_clock_port {flop} {
  if {![catch {scan_clock_port_through_buffers $flop} port]} {
    return $port
  }

  set mux [[ord::get_db_block] findInst test_clock_mux.mux]
  if {$mux eq "NULL" || ![string match "* passes through a [[$mux getMaster] getName]" $port]} {
    error $port
  }
  set bterms [[[$mux findITerm A1] getNet] getBTerms]
  if {[llength $bterms] != 1} {
    error "scan: the functional input of test_clock_mux.mux is not a port"
  }
  return [[lindex $bterms 0] getName]
}
