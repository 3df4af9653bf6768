module DFFHQNx1_ASAP7_75t_L (output QN, input D, input CLK);
    SDFHx1_ASAP7_75t_L _TECHMAP_REPLACE_ (.QN(QN), .D(D), .CLK(CLK), .SE(), .SI());
endmodule

module DFFHQNx2_ASAP7_75t_L (output QN, input D, input CLK);
    SDFHx2_ASAP7_75t_L _TECHMAP_REPLACE_ (.QN(QN), .D(D), .CLK(CLK), .SE(), .SI());
endmodule

module DFFHQNx3_ASAP7_75t_L (output QN, input D, input CLK);
    SDFHx3_ASAP7_75t_L _TECHMAP_REPLACE_ (.QN(QN), .D(D), .CLK(CLK), .SE(), .SI());
endmodule
