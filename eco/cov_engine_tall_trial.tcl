# Derivative's top trial: the release top's change, then a hold repair of the
# scan inputs that its stitch makes on this layout.
source [file join [file dirname [info script]] cov_engine_trial.tcl]

# Stitched scan inputs
# The stitch joins each new spare flop to the nearest chain flop, here 0.4 to
# 0.9 um away, and sign-off found the first of them 5.8 ps short of hold at
# FF (cfg_bin_limit[6] to the new stage of the cfg request). The SI of every
# stitched spare flop now takes its data through a spare BUFx4 of its own
# group, about 18 ps at FF.
foreach flop $eco::used {
  if {![string match SDFH* [[$flop getMaster] getName]]} {
    continue
  }
  set name [$flop getName]
  set data [eco::pin_net $flop SI]
  set buffer [eco::spare BUFx4_ASAP7_75t_R $flop]
  eco::connect $buffer A $data
  eco::connect $buffer Y [eco::new_net ${name}_si_delay]
  eco::connect $flop SI [eco::net ${name}_si_delay]
}
