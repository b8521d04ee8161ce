# Top trial, two changes.
#
# REVISION 1.1 to 1.2: bit 0 leaves its tie-high cell for its tie-low cell,
# and bit 1 the other way round. Each moves every load of its net.
foreach {bit from to} {0 high low 1 low high} {
  set old [eco::pin_net [eco::inst u_apb.u_regs.u_revision.g_bit\[$bit\].u_$from] [expr {$from eq "high" ? "H" : "L"}]]
  set new [eco::pin_net [eco::inst u_apb.u_regs.u_revision.g_bit\[$bit\].u_$to] [expr {$to eq "high" ? "H" : "L"}]]
  foreach iterm [$old getITerms] {
    if {[$iterm isInputSignal]} {
      eco::connect [$iterm getInst] [[$iterm getMTerm] getName] $new
    }
  }
}

# A third stage after each request synchronizer of the core side. The new
# stage is a spare flop, cleared like the second stage by a spare NOR2 of the
# second stage's QN and the inverted clear that the second stage's own NOR2
# takes. Every functional load of the second stage moves to the new stage's
# QN, so polarities stay. The new stage then joins the nearest chain of clk.
foreach request {cfg snap clear} {
  set stage1 [eco::inst "u_apb.u_core.u_sync_${request}_request.stage1\$_SDFF_PP0_"]
  set stage2 [eco::inst "u_apb.u_core.u_sync_${request}_request.stage2\$_SDFF_PP0_"]
  set clear_gate [eco::driver [eco::pin_net $stage2 D]]
  if {![string match NOR2* [[$clear_gate getMaster] getName]]} {
    error "eco: [$stage2 getName] is not loaded through a NOR2"
  }
  set clear_inverted ""
  foreach iterm [$clear_gate getITerms] {
    if {[$iterm isInputSignal] && [eco::driver [$iterm getNet]] ne $stage1} {
      set clear_inverted [$iterm getNet]
    }
  }

  set stage2_out [eco::pin_net $stage2 QN]
  set moved [eco::loads $stage2_out]
  set flop [eco::spare SDFHx1_ASAP7_75t_R $stage2]
  set nor [eco::spare NOR2x2_ASAP7_75t_R $stage2]
  eco::connect $nor A $stage2_out
  eco::connect $nor B $clear_inverted
  eco::connect $nor Y [eco::new_net eco_${request}_request_late_d]
  eco::connect $flop D [eco::net eco_${request}_request_late_d]
  eco::connect $flop QN [eco::new_net eco_${request}_request_late_n]
  foreach iterm $moved {
    eco::connect [$iterm getInst] [[$iterm getMTerm] getName] [eco::net eco_${request}_request_late_n]
  }
  eco::stitch_scan $flop
}
