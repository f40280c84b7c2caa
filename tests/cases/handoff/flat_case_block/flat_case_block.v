// Hand-off case: the small partition as a top of its own
module flat_case_block (clk, data_in, data_out);
 input clk;
 input data_in;
 output data_out;

 wire data_buffered;
 wire first_q;
 wire first_inverted;
 wire second_q;

 BUFx2_ASAP7_75t_R input_buffer (.A(data_in), .Y(data_buffered));
 DFFHQNx1_ASAP7_75t_R first (.CLK(clk), .D(data_buffered), .QN(first_q));
 INVx1_ASAP7_75t_R inverter (.A(first_q), .Y(first_inverted));
 DFFHQNx1_ASAP7_75t_R second (.CLK(clk), .D(first_inverted), .QN(second_q));
 BUFx2_ASAP7_75t_R output_buffer (.A(second_q), .Y(data_out));
endmodule
