# ============================================================================
# rtl_trial_edits.tcl  --  take edits of the post-clock-tree repair out of a
# copy of the top's clock tree database, for trials of the rtl check
# ============================================================================
#
# Used by Rebuild r19, section 5, to find which edit of the timing repair
# after the clock tree changes the rtl check's outcome. Each edit that it
# takes out keeps the logic function:
#   TRIAL_HOLDS=1    hold cells (sg13g2_dlygate4sd3_1 named hold*) taken out,
#                    their loads joined to their input net
#   TRIAL_FLOPS=1    every sg13g2_sdfrbpq_2 set back to sg13g2_sdfrbpq_1
#   TRIAL_BUFFERS    names of buffers taken out as the hold cells are
#
#   TRIAL_IN=in.odb TRIAL_OUT=out.odb TRIAL_HOLDS=1 \
#     openroad -exit -no_splash scripts/rtl_trial_edits.tcl
#
# The output is a trial database only: it is never routed or signed off.

read_db $::env(TRIAL_IN)
set block [ord::get_db_block]

proc take_out {inst} {
  set input  [[$inst findITerm A] getNet]
  set output [[$inst findITerm X] getNet]
  if {[llength [$output getBTerms]] > 0} {
    error "[$inst getName] drives a port; not taken out"
  }
  set loads {}
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $inst} { lappend loads $iterm }
  }
  odb::dbInst_destroy $inst
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbNet_destroy $output
}

set holds 0
if {[info exists ::env(TRIAL_HOLDS)] && $::env(TRIAL_HOLDS)} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_dlygate4sd3_1" && [string match hold* [$inst getName]]} {
      take_out $inst
      incr holds
    }
  }
}

set buffers 0
if {[info exists ::env(TRIAL_BUFFERS)]} {
  foreach name $::env(TRIAL_BUFFERS) {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "no instance $name" }
    take_out $inst
    incr buffers
  }
}

set flops 0
if {[info exists ::env(TRIAL_FLOPS)] && $::env(TRIAL_FLOPS)} {
  set small [[ord::get_db] findMaster sg13g2_sdfrbpq_1]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_sdfrbpq_2"} {
      $inst swapMaster $small
      incr flops
    }
  }
}

puts "rtl trial: hold cells taken out $holds, buffers taken out $buffers, flops set back $flops"
write_db $::env(TRIAL_OUT)
