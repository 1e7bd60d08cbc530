# ============================================================================
# netnames.tcl : nets renamed apart from instances
# ============================================================================

# Verilog and SPEF name nets and instances in one space, so a net that shares its name with an
# instance, as each tree buffer's output net does, is renamed. Yosys stopped on such a netlist
# (run 19's final stage), and OpenSTA read the SPEF's internal nodes of such a net (clk_free_l669:85)
# as pins of the instance and dropped them (STA-1652, run 19's ECO stage).
proc rename_nets_apart {} {
  set block [ord::get_db_block]
  set renamed 0
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] eq "NULL"} continue
    set new ${name}_net
    if {[$block findNet $new] ne "NULL"} {
      error "net $new exists already"
    }
    $net rename $new
    incr renamed
  }
  return $renamed
}
