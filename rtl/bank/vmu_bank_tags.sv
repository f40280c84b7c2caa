// Tag macros of the four ways and their clearing after reset
module vmu_bank_tags (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic            enable,
  input  logic [5:0]      set,
  input  logic [3:0]      write,
  input  logic [20:0]     write_word,
  output logic [3:0][20:0] read_word,
  output logic            init_done
);

  logic [5:0]  init_set;
  logic        macro_enable;
  logic [5:0]  macro_set;
  logic [3:0]  macro_write;
  logic [20:0] macro_word;

  // Clear all sets once after reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_set <= '0;
      init_done <= 1'b0;
    end else if (!init_done) begin
      init_set <= init_set + 6'd1;
      if (init_set == 6'd63) begin
        init_done <= 1'b1;
      end
    end
  end

  assign macro_enable = init_done ? enable : 1'b1;
  assign macro_set = init_done ? set : init_set;
  assign macro_write = init_done ? write : 4'b1111;
  assign macro_word = init_done ? write_word : 21'd0;

  for (genvar way = 0; way < 4; way++) begin : g_way
    vmu_sram_tag u_tag (
      .clk        (clk),
      .scan_en    (scan_en),
      .enable     (macro_enable),
      .write      (macro_write[way]),
      .address    (macro_set),
      .write_data (macro_word),
      .read_data  (read_word[way])
    );
  end

endmodule
