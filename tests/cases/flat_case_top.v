// Top of the flat timing script's own cases, with two copies of the partition
module flat_case_top (clk, data_in, data_out);
 input clk;
 input data_in;
 output data_out;

 wire into_first;
 wire between;
 wire from_second;

 BUFx2_ASAP7_75t_R input_buffer (.A(data_in), .Y(into_first));
 flat_case_block u_block0 (.clk(clk), .data_in(into_first), .data_out(between));
 flat_case_block u_block1 (.clk(clk), .data_in(between), .data_out(from_second));
 BUFx2_ASAP7_75t_R output_buffer (.A(from_second), .Y(data_out));
endmodule
