// Register file in the clk domain: the clk half of the APB crossing, flush
// control, initialization status, the AXI error record and the bank counters.
// An access is taken when the synchronized request is high, not yet
// acknowledged, and the APB side is out of reset. The payload is sampled one
// cycle after the request is seen, and the result is held with the
// acknowledge until the request falls.
module vmu_top_registers
  import vmu_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic                    apb_running,
  input  logic                    access_request,
  input  logic                    access_write,
  input  logic [11:0]             access_address,
  input  logic [2:0]              access_write_data,
  output logic                    access_acknowledge,
  output logic [31:0]             access_read_data,
  output logic                    access_error,

  input  logic [BANKS-1:0]        bank_init_done,
  input  logic [BANKS-1:0]        bank_flush_done,
  input  logic [BANKS-1:0]        bank_hit,
  input  logic [BANKS-1:0]        bank_miss,
  input  logic [BANKS-1:0]        bank_writeback,

  input  logic                    read_error_valid,
  input  logic [1:0]              read_error_resp,
  input  logic [LINE_BITS+1:0]    read_error_line,
  input  logic                    write_error_valid,
  input  logic [1:0]              write_error_resp,
  input  logic [LINE_BITS+1:0]    write_error_line,

  output logic                    init_done,
  output logic                    flush_start,
  output logic                    flush_done
);

  // Request crossing
  logic        request;
  logic        taken;
  logic        serving;
  logic        write;
  logic [11:0] address;
  logic [2:0]  write_data;

  vmu_sync #(
    .WIDTH (1)
  ) u_request_sync (
    .clk (clk),
    .d   (access_request),
    .q   (request)
  );

  // Until the APB side has taken its own reset, its request and payload are
  // whatever the flip-flops powered up with, so they are not served.
  assign taken = request & ~access_acknowledge & ~serving & apb_running;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      serving <= 1'b0;
    end else begin
      serving <= taken;
    end
  end

  // The acknowledge takes no rst_n. It falls only with the request, so an
  // access that the APB side may already be completing is never served again
  // and its result is never rewritten under it.
  always_ff @(posedge clk) begin
    if (serving && rst_n) begin
      access_acknowledge <= 1'b1;
    end else if (!request) begin
      access_acknowledge <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (taken) begin
      write <= access_write;
      address <= access_address;
      write_data <= access_write_data;
    end
  end

  // Address decode
  logic       select_id;
  logic       select_control;
  logic       select_status;
  logic       select_error_address;
  logic       select_counter;
  logic [1:0] counter_bank;
  logic [1:0] counter_kind;
  logic       mapped;
  logic       write_control;
  logic       write_status;

  assign select_id = address == REG_ID;
  assign select_control = address == REG_CONTROL;
  assign select_status = address == REG_STATUS;
  assign select_error_address = address == REG_ERROR_ADDR;
  assign counter_bank = address[5:4];
  assign counter_kind = address[3:2];
  assign select_counter = (address[11:6] == REG_COUNTER_BASE[11:6]) & (counter_kind != 2'b11) & (address[1:0] == 2'b00);
  assign mapped = select_id | select_control | select_status | select_error_address | select_counter;
  assign write_control = serving & write & select_control;
  assign write_status = serving & write & select_status;

  // Initialization
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_done <= 1'b0;
    end else begin
      init_done <= &bank_init_done;
    end
  end

  // Flush
  logic             flush_busy;
  logic [BANKS-1:0] flushed;
  logic [BANKS-1:0] flush_event;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_event <= '0;
    end else begin
      flush_event <= bank_flush_done;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_busy <= 1'b0;
      flushed <= '0;
      flush_start <= 1'b0;
      flush_done <= 1'b0;
    end else begin
      flush_start <= 1'b0;
      flush_done <= 1'b0;
      if (!flush_busy) begin
        if (write_control && write_data[0]) begin
          flush_busy <= 1'b1;
          flushed <= '0;
          flush_start <= 1'b1;
        end
      end else if (&flushed) begin
        flush_busy <= 1'b0;
        flush_done <= 1'b1;
      end else begin
        flushed <= flushed | flush_event;
      end
    end
  end

  // AXI error record, kept from the first error until software clears it
  logic                 axi_error;
  logic                 error_write;
  logic [1:0]           error_resp;
  logic [LINE_BITS+1:0] error_line;
  logic                 error_clear;
  logic                 error_record;

  assign error_clear = write_status & write_data[2];
  assign error_record = (read_error_valid | write_error_valid) & (~axi_error | error_clear);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      axi_error <= 1'b0;
      error_write <= 1'b0;
      error_resp <= '0;
      error_line <= '0;
    end else if (error_record) begin
      axi_error <= 1'b1;
      error_write <= ~read_error_valid;
      error_resp <= read_error_valid ? read_error_resp : write_error_resp;
      error_line <= read_error_valid ? read_error_line : write_error_line;
    end else if (error_clear) begin
      axi_error <= 1'b0;
    end
  end

  // Bank counters. Each counter is kept as two 16-bit halves with a
  // registered flag for a full low half, so the longest carry is 16 bits
  // and both halves still step in the same cycle.
  logic [BANKS-1:0][2:0]       counted;
  logic [BANKS-1:0][2:0][15:0] count_low;
  logic [BANKS-1:0][2:0][15:0] count_high;
  logic [BANKS-1:0][2:0]       low_full;
  logic                        counter_clear;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      counted <= '0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        counted[b] <= {bank_writeback[b], bank_miss[b], bank_hit[b]};
      end
    end
  end

  // CLEAR lands one cycle after the write, which no read can observe
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      counter_clear <= 1'b0;
    end else begin
      counter_clear <= write_control & write_data[1];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_low <= '0;
      count_high <= '0;
      low_full <= '0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        for (int k = 0; k < 3; k++) begin
          if (counter_clear) begin
            count_low[b][k] <= '0;
            count_high[b][k] <= '0;
            low_full[b][k] <= 1'b0;
          end else if (counted[b][k]) begin
            count_low[b][k] <= count_low[b][k] + 1'b1;
            low_full[b][k] <= count_low[b][k] == 16'hFFFE;
            if (low_full[b][k]) begin
              count_high[b][k] <= count_high[b][k] + 1'b1;
            end
          end
        end
      end
    end
  end

  // Read data
  logic [31:0] status;
  logic [31:0] read_data;

  assign status = {26'd0, error_resp, error_write, axi_error, init_done, flush_busy};

  always_comb begin
    read_data = '0;
    if (select_id) begin
      read_data = ID_VALUE;
    end
    if (select_status) begin
      read_data = status;
    end
    if (select_error_address) begin
      read_data = {error_line, 5'b00000};
    end
    for (int b = 0; b < BANKS; b++) begin
      for (int k = 0; k < 3; k++) begin
        if (select_counter && counter_bank == 2'(b) && counter_kind == 2'(k)) begin
          read_data = {count_high[b][k], count_low[b][k]};
        end
      end
    end
  end

  // The result holds with the acknowledge, so the APB side can sample it
  // without a synchronizer.
  always_ff @(posedge clk) begin
    if (serving) begin
      access_read_data <= write ? '0 : read_data;
      access_error <= ~mapped;
    end
  end

endmodule
