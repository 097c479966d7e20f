// Per-column statistics words {sum, lo, hi} in two banks of four macros. An
// accepted residual is applied by read-modify-write: the word is read at t,
// registered beside the macro, updated in one cycle and written back at t+2.
// The frame-end pass uses the same path to read a beat and write it back as
// zero, and the reset clear writes zero to every macro at the given address.
// At 4 lanes the beat tag is {b, h} for half h of beat b, and one bank of eight
// macros takes a half beat a word, macro {b[1:0], h} at word b[9:2].
module fpn_column_stats #(
  parameter int LANES = 8,
  parameter int BEAT_BITS = (LANES == 4) ? 11 : 10
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,
  input  logic                  accept_valid,
  input  logic [BEAT_BITS-1:0]  accept_beat,
  input  logic [LANES*5-1:0]    accept_residual,
  input  logic [LANES-1:0]      accept_mask,
  input  logic                  upstream_busy,
  output logic                  est_busy,
  input  logic                  stats_request,
  input  logic [BEAT_BITS-1:0]  stats_request_beat,
  input  logic                  stats_request_read,
  output logic [LANES*32-1:0]   stats_read_data,
  input  logic                  clear_active,
  input  logic [7:0]            clear_address
);
  // at 4 lanes the quarters below are eighths
  localparam int BANKS = LANES / 4;
  localparam int QUARTERS = 8 / BANKS;
  localparam int QUARTER_BITS = $clog2(QUARTERS);
  localparam int BANK_LANES = LANES / BANKS;

  if (LANES != 8 && LANES != 4) begin : g_lanes_check
    $error("fpn_column_stats supports LANES = 4 or 8 only");
  end

  logic gated_clk;
  logic clock_enable;
  logic local_busy;

  // request
  logic [BANKS-1:0]       request_update;
  logic                   request_pass;
  logic                   request_read;
  logic [BEAT_BITS-1:0]   request_beat;
  logic [LANES*5-1:0]     request_residual;
  logic [LANES-1:0]       request_mask;
  logic                   clear_pending;
  logic [7:0]             clear_word;

  // macro read
  logic [BANKS-1:0]       middle_valid;
  logic [QUARTERS-1:0]    middle_quarter [BANKS];
  logic                   middle_pass;
  logic [BEAT_BITS-1:0]   middle_beat;
  logic [LANES*5-1:0]     middle_residual;
  logic [LANES-1:0]       middle_mask;

  // update and write-back
  logic [BANKS-1:0]       update_valid;
  logic                   update_pass;
  logic [BEAT_BITS-1:0]   update_beat;
  logic [QUARTERS-1:0]    update_quarter [BANKS];
  logic [LANES*5-1:0]     update_residual;
  logic [LANES-1:0]       update_mask;

  logic [127:0]           read_data [BANKS][QUARTERS];
  logic [127:0]           read_register [BANKS][QUARTERS];
  logic [127:0]           stored_word [BANKS];
  logic [127:0]           new_word [BANKS];
  logic [BANKS-1:0]       read_needed;
  logic [BANKS-1:0]       read_blocked;

  function automatic logic [31:0] updated(input logic [31:0] word, input logic accepted,
                                          input logic [4:0] value);
    logic [8:0]  high;
    logic [8:0]  low;
    logic [13:0] sum;
    high = word[8:0];
    low = word[17:9];
    sum = word[31:18];
    // a full count freezes the whole word
    if (accepted && (high != 9'd511) && (low != 9'd511)) begin
      if (value[4]) begin
        low = low + 9'd1;
      end else begin
        high = high + 9'd1;
      end
      sum = sum + {{9{value[4]}}, value};
    end
    return {sum, low, high};
  endfunction

  assign local_busy = (|request_update) | request_pass | (|middle_valid) | (|update_valid);
  assign est_busy = upstream_busy | local_busy;
  assign clock_enable = local_busy | accept_valid | stats_request | clear_active | clear_pending
                      | rst;

  fpn_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (clock_enable),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // request register
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      request_update <= '0;
      request_pass <= 1'b0;
      request_read <= 1'b0;
      clear_pending <= 1'b0;
    end else begin
      for (int k = 0; k < BANKS; k++) begin
        request_update[k] <= accept_valid & (|accept_mask[k * BANK_LANES +: BANK_LANES]);
      end
      request_pass <= stats_request;
      request_read <= stats_request & stats_request_read;
      clear_pending <= clear_active;
    end
    if (stats_request) begin
      request_beat <= stats_request_beat;
    end else begin
      request_beat <= accept_beat;
    end
    request_residual <= accept_residual;
    request_mask <= accept_mask;
    clear_word <= clear_address;
  end

  // An update read that meets a write-back on its macro is dropped. This
  // happens only when lines are cut short, in a frame that will not be
  // blended.
  always_comb begin
    for (int k = 0; k < BANKS; k++) begin
      read_needed[k] = request_update[k] | request_read;
      read_blocked[k] = update_valid[k]
                      & (update_beat[QUARTER_BITS-1:0] == request_beat[QUARTER_BITS-1:0]);
    end
  end

  // macros
  for (genvar k = 0; k < BANKS; k++) begin : g_bank
    for (genvar q = 0; q < QUARTERS; q++) begin : g_quarter
      logic read;
      logic write;
      logic [7:0] address;

      assign write = update_valid[k] & update_quarter[k][q];
      assign read = read_needed[k] & ~read_blocked[k]
                  & (request_beat[QUARTER_BITS-1:0] == QUARTER_BITS'(q));

      always_comb begin
        if (clear_pending) begin
          address = clear_word;
        end else if (write) begin
          address = update_beat[BEAT_BITS-1:QUARTER_BITS];
        end else begin
          address = request_beat[BEAT_BITS-1:QUARTER_BITS];
        end
      end

      fpn_sram_256x128 u_sram (
        .clk        (clk),
        .enable     (clear_pending | write | read),
        .write      (clear_pending | write),
        .address    (address),
        .write_data (clear_pending ? 128'd0 : new_word[k]),
        .read_data  (read_data[k][q])
      );
    end
  end

  // macro read cycle
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      middle_valid <= '0;
      middle_pass <= 1'b0;
    end else begin
      for (int k = 0; k < BANKS; k++) begin
        middle_valid[k] <= (request_update[k] & ~read_blocked[k]) | request_pass;
      end
      middle_pass <= request_pass;
    end
    for (int k = 0; k < BANKS; k++) begin
      for (int q = 0; q < QUARTERS; q++) begin
        middle_quarter[k][q] <= request_beat[QUARTER_BITS-1:0] == QUARTER_BITS'(q);
      end
    end
    middle_beat <= request_beat;
    middle_residual <= request_residual;
    middle_mask <= request_mask;
  end

  // Read data lands beside the macros. Only the quarter that was read is
  // kept, so the quarter multiplexer in the update is a plain OR.
  always_ff @(posedge gated_clk) begin
    for (int k = 0; k < BANKS; k++) begin
      for (int q = 0; q < QUARTERS; q++) begin
        read_register[k][q] <= read_data[k][q] & {128{middle_quarter[k][q]}};
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      update_valid <= '0;
      update_pass <= 1'b0;
    end else begin
      update_valid <= middle_valid;
      update_pass <= middle_pass;
    end
    update_beat <= middle_beat;
    update_quarter <= middle_quarter;
    update_residual <= middle_residual;
    update_mask <= middle_mask;
  end

  // update
  always_comb begin
    for (int k = 0; k < BANKS; k++) begin
      stored_word[k] = read_register[k][0];
      for (int q = 1; q < QUARTERS; q++) begin
        stored_word[k] = stored_word[k] | read_register[k][q];
      end
      for (int j = 0; j < BANK_LANES; j++) begin
        int lane;
        lane = k * BANK_LANES + j;
        if (update_pass) begin
          new_word[k][j * 32 +: 32] = 32'd0;
        end else begin
          new_word[k][j * 32 +: 32] = updated(stored_word[k][j * 32 +: 32], update_mask[lane],
                                              update_residual[lane * 5 +: 5]);
        end
      end
    end
  end

  // read data for the pass
  always_ff @(posedge gated_clk) begin
    for (int k = 0; k < BANKS; k++) begin
      stats_read_data[k * 128 +: 128] <= stored_word[k];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(accept_valid && stats_request)) else $error("estimator update during a pass");
      assert (!(clear_active && (accept_valid || stats_request)))
        else $error("statistics access during the clear");
      assert (!(request_read && (|read_blocked))) else $error("pass read met a write-back");
    end
  end
endmodule
