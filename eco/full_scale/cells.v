// Logic of the spare cells' functions, for the proofs of a patch netlist.
module INVx1   (input A, output Y);                 assign Y = ~A;                      endmodule
module BUFx2   (input A, output Y);                 assign Y = A;                       endmodule
module NAND2x1 (input A, B, output Y);              assign Y = ~(A & B);                endmodule
module NOR2x1  (input A, B, output Y);              assign Y = ~(A | B);                endmodule
module XOR2x1  (input A, B, output Y);              assign Y = A ^ B;                   endmodule
module XNOR2x1 (input A, B, output Y);              assign Y = ~(A ^ B);                endmodule
module AO22x1  (input A1, A2, B1, B2, output Y);    assign Y = (A1 & A2) | (B1 & B2);   endmodule
module AOI22x1 (input A1, A2, B1, B2, output Y);    assign Y = ~((A1 & A2) | (B1 & B2)); endmodule

module SDFHx1 (input CLK, D, SE, SI, output QN);
    reg q;
    always @(posedge CLK) q <= SE ? SI : D;
    assign QN = ~q;
endmodule
