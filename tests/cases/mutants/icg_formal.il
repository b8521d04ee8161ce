# Formal model of the kit's ICGx1_ASAP7_75t_R, as its cell model describes
# it: a latch that is open while CLK is low holds ENA | SE, and GCLK is CLK
# AND the latch. The kit's Verilog model is built on a UDP, which Yosys can't
# read, and Yosys's Verilog reader can't name its own latch cell, hence RTLIL.
# The latch is a $dlatch enabled by CLK low, so that formalff -declockgate
# sees the gate and turns each register behind it into a register on clk
# enabled by ENA | SE, the enable just before the edge.
module \ICGx1_ASAP7_75t_R
  wire output 1 \GCLK
  wire input 2 \ENA
  wire input 3 \SE
  wire input 4 \CLK
  wire \open_value
  wire \latched
  cell $or $open
    parameter \A_SIGNED 0
    parameter \B_SIGNED 0
    parameter \A_WIDTH 1
    parameter \B_WIDTH 1
    parameter \Y_WIDTH 1
    connect \A \ENA
    connect \B \SE
    connect \Y \open_value
  end
  cell $dlatch $latch
    parameter \WIDTH 1
    parameter \EN_POLARITY 1'0
    connect \EN \CLK
    connect \D \open_value
    connect \Q \latched
  end
  cell $and $gate
    parameter \A_SIGNED 0
    parameter \B_SIGNED 0
    parameter \A_WIDTH 1
    parameter \B_WIDTH 1
    parameter \Y_WIDTH 1
    connect \A \CLK
    connect \B \latched
    connect \Y \GCLK
  end
end
