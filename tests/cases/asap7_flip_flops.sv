// ASAP7 scan flip-flop model

// The kit's model updates QN through a UDP in the active region, so on a
// netlist with a zero-delay clock tree a flip-flop on a short branch can pass
// its new value to one on a longer branch before that one is clocked. This
// model updates QN with a nonblocking assignment, after every edge of the
// tree has settled.
module SDFHx1_ASAP7_75t_R (QN, D, SE, SI, CLK);
    output reg QN;
    input D;
    input SE;
    input SI;
    input CLK;

    always @(posedge CLK) begin
        QN <= ~(SE ? SI : D);
    end
endmodule
