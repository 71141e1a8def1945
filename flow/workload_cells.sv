// behavioural flip-flops and latches of the asap7 library for the workload simulation; the kit's own
// models clock through timing-check delayed nets that Verilator never drives, so their registers never load

// the reset also acts through the output, since a reset held from time zero gives no edge
module DFFASRHQNx1_ASAP7_75t_R (output logic QN, input D, RESETN, SETN, CLK);
  logic stored;
  always @(posedge CLK or negedge RESETN or negedge SETN)
    if (!RESETN) stored <= 1'b1;
    else if (!SETN) stored <= 1'b0;
    else stored <= !D;
  assign QN = !RESETN ? 1'b1 : !SETN ? 1'b0 : stored;
endmodule

module DFFHQNx1_ASAP7_75t_R (output logic QN, input D, CLK);
  always @(posedge CLK) QN <= !D;
endmodule

module DFFHQNx2_ASAP7_75t_R (output logic QN, input D, CLK);
  always @(posedge CLK) QN <= !D;
endmodule

module DFFHQNx3_ASAP7_75t_R (output logic QN, input D, CLK);
  always @(posedge CLK) QN <= !D;
endmodule

module DFFHQx4_ASAP7_75t_R (output logic Q, input D, CLK);
  always @(posedge CLK) Q <= D;
endmodule

module DFFLQNx1_ASAP7_75t_R (output logic QN, input D, CLK);
  always @(negedge CLK) QN <= !D;
endmodule

module DFFLQNx2_ASAP7_75t_R (output logic QN, input D, CLK);
  always @(negedge CLK) QN <= !D;
endmodule

module DFFLQNx3_ASAP7_75t_R (output logic QN, input D, CLK);
  always @(negedge CLK) QN <= !D;
endmodule

module DFFLQx4_ASAP7_75t_R (output logic Q, input D, CLK);
  always @(negedge CLK) Q <= D;
endmodule

module DHLx1_ASAP7_75t_R (output logic Q, input D, CLK);
  always_latch if (CLK) Q <= D;
endmodule

module DHLx2_ASAP7_75t_R (output logic Q, input D, CLK);
  always_latch if (CLK) Q <= D;
endmodule

module DHLx3_ASAP7_75t_R (output logic Q, input D, CLK);
  always_latch if (CLK) Q <= D;
endmodule

module DLLx1_ASAP7_75t_R (output logic Q, input D, CLK);
  always_latch if (!CLK) Q <= D;
endmodule

module DLLx2_ASAP7_75t_R (output logic Q, input D, CLK);
  always_latch if (!CLK) Q <= D;
endmodule

module DLLx3_ASAP7_75t_R (output logic Q, input D, CLK);
  always_latch if (!CLK) Q <= D;
endmodule
