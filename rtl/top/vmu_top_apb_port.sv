// APB completer half of the register crossing, in the apb_clk domain
module vmu_top_apb_port (
  input  logic        apb_clk,
  input  logic        rst_n,

  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [2:0]  apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  output logic        access_request,
  output logic        access_write,
  output logic [11:0] access_address,
  output logic [2:0]  access_write_data,
  input  logic        access_acknowledge,
  input  logic [31:0] access_read_data,
  input  logic        access_error
);

  logic acknowledge;
  logic start;
  logic finish;

  vmu_sync #(
    .WIDTH (1)
  ) u_acknowledge_sync (
    .clk (apb_clk),
    .d   (access_acknowledge),
    .q   (acknowledge)
  );

  // A new request waits for the acknowledge of the previous one to fall,
  // also right after apb_rst_n, so a reset here never overlaps an access
  // that the clk side is still serving.
  assign start = apb_psel & apb_penable & ~apb_pready & ~access_request & ~acknowledge;
  assign finish = access_request & acknowledge;

  // Four-phase request
  always_ff @(posedge apb_clk) begin
    if (!rst_n) begin
      access_request <= 1'b0;
    end else if (start) begin
      access_request <= 1'b1;
    end else if (finish) begin
      access_request <= 1'b0;
    end
  end

  // The payload holds still while the request is high
  always_ff @(posedge apb_clk) begin
    if (start) begin
      access_write <= apb_pwrite;
      access_address <= apb_paddr;
      access_write_data <= apb_pwdata[2:0];
    end
  end

  // Completion
  always_ff @(posedge apb_clk) begin
    if (!rst_n) begin
      apb_pready <= 1'b0;
      apb_prdata <= '0;
      apb_pslverr <= 1'b0;
    end else begin
      apb_pready <= finish;
      if (finish) begin
        apb_prdata <= access_read_data;
        apb_pslverr <= access_error;
      end
    end
  end

endmodule
