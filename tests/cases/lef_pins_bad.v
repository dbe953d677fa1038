module lef_pins_bad (clk, data_in, data_out, ready);
 input clk;
 input [1:0] data_in;
 output [1:0] data_out;
 output ready;
endmodule
