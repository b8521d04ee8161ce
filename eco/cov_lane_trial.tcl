# Lane trial: a record that comes with in_batch_end is not taken
# (s1_valid <= in_valid & ~in_batch_end). The port register s1_valid loads
# rst_n & in_valid from one gate. Its in_valid input now comes from a spare
# NOR2 of in_valid's complement, from a spare inverter, and in_batch_end.
set valid [eco::inst {s1_valid$_SDFF_PP0_}]
set gate [eco::driver [eco::pin_net $valid D]]
set valid_pin ""
foreach iterm [$gate getITerms] {
  if {[$iterm isInputSignal] && [eco::port_behind [$iterm getNet]] eq "in_valid"} {
    set valid_pin [[$iterm getMTerm] getName]
  }
}
if {$valid_pin eq ""} {
  error "eco: [$gate getName] takes no in_valid"
}

set inverter [eco::spare INVx2_ASAP7_75t_R $gate]
set nor [eco::spare NOR2x2_ASAP7_75t_R $gate]
eco::connect $inverter A [eco::pin_net $gate $valid_pin]
eco::connect $inverter Y [eco::new_net eco_in_valid_n]
eco::connect $nor A [eco::net eco_in_valid_n]
eco::connect $nor B [eco::port_signal in_batch_end]
eco::connect $nor Y [eco::new_net eco_in_valid_taken]
eco::connect $gate $valid_pin [eco::net eco_in_valid_taken]
