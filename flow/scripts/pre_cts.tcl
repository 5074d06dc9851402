# -----------------------------------------------------------------------------
# pre_cts.tcl
# SRAM clock pins taken off before the tree is built
# -----------------------------------------------------------------------------

# The tree builder gives macros a tree of their own, which clocked the SRAMs
# well ahead of the flops and doubled the hold buffers. Their clock pins are
# disconnected here and joined to the flops' tree in post_cts.tcl.
namespace eval sram_clocks {
  variable pins {}
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if { ![string match fakeram7_* [[$inst getMaster] getName]] } {
      continue
    }
    set iterm [$inst findITerm clk]
    set net [$iterm getNet]
    if { $net eq "NULL" } {
      utl::error FLW 941 "[$inst getName]/clk is not connected"
    }
    lappend pins [list [$inst getName] [$net getName]]
    $iterm disconnect
  }
  utl::info FLW 942 "SRAM clock pins held off the tree: [llength $pins]"
}
