// Core side of the ring handshake and the register file.
module axc_csr #(
  parameter int OLDER_TAPS = 3
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        ring_reset,
  input  logic        cross_request,
  input  logic        cross_write,
  input  logic [10:0] cross_address,
  input  logic [15:0] cross_wdata,
  output logic        cross_acknowledge,
  output logic        cross_error,
  output logic [15:0] cross_rdata,
  output logic        cancel_enable,
  output logic        override,
  output logic        swap_hold,
  output logic        override_write,
  output logic        start_request,
  output logic        ring_load_valid,
  output logic        ring_load_arm,
  output logic [5:0]  ring_load_index,
  output logic [11:0] ring_load_data,
  input  logic        ring_load_accept,
  input  logic [7:0]  status,
  input  logic [15:0] update_cycles,
  input  logic [15:0] swap_count,
  output logic [5:0]  read_index,
  input  logic [11:0] shadow_data,
  input  logic [11:0] active_data,
  output logic        readback_valid,
  output logic [11:0] readback_row,
  input  logic        readback_done,
  input  logic [63:0] readback_data
);

  localparam int WORD_COUNT = 16 + 4 * OLDER_TAPS;
  localparam logic [15:0] IDENTITY = 16'hAC00 + 16'(OLDER_TAPS);

  localparam logic [2:0] STATE_IDLE = 3'd0;
  localparam logic [2:0] STATE_DECODE = 3'd1;
  localparam logic [2:0] STATE_EXECUTE = 3'd2;
  localparam logic [2:0] STATE_READBACK = 3'd3;
  localparam logic [2:0] STATE_ANSWER = 3'd4;

  // HANDSHAKE
  logic request_seen;

  axc_sync request_sync (
    .clk(clk),
    .async_level(cross_request),
    .sync_level(request_seen)
  );

  logic [2:0]  state;
  logic        csr_request;
  logic        csr_write;
  logic [10:0] csr_address;
  logic [15:0] csr_wdata;
  logic        csr_response;
  logic        csr_error;
  logic [15:0] csr_rdata;
  logic        readback_pending;
  logic [11:0] capture_row;

  assign csr_request = state == STATE_IDLE && request_seen && !ring_reset;

  // The ring holds its request fields steady from before the request level rises.
  always_ff @(posedge clk) begin
    if (csr_request) begin
      csr_write <= cross_write;
      csr_address <= cross_address;
      csr_wdata <= cross_wdata;
    end
  end

  // A ring reset drops the request that the core has not yet answered.
  always_ff @(posedge clk) begin
    if (reset || ring_reset) begin
      state <= STATE_IDLE;
      cross_acknowledge <= 1'b0;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (csr_request)
            state <= STATE_DECODE;
        end
        STATE_DECODE: begin
          state <= STATE_EXECUTE;
        end
        STATE_EXECUTE: begin
          if (readback_valid)
            state <= STATE_READBACK;
          else if (csr_response)
            state <= STATE_ANSWER;
        end
        STATE_READBACK: begin
          if (csr_response)
            state <= STATE_ANSWER;
        end
        default: begin
          if (!request_seen)
            state <= STATE_IDLE;
        end
      endcase
      if (csr_response)
        cross_acknowledge <= 1'b1;
      else if (state == STATE_ANSWER && !request_seen)
        cross_acknowledge <= 1'b0;
    end
  end

  // The ring may sample the answer just as a core reset clears the acknowledge, so these hold without reset.
  always_ff @(posedge clk) begin
    if (csr_response) begin
      cross_error <= csr_error;
      cross_rdata <= csr_rdata;
    end
  end

  // DECODE
  logic identity_address;
  logic control_address;
  logic command_address;
  logic status_address;
  logic cycles_address;
  logic swaps_address;
  logic row_address;
  logic capture_address;
  logic shadow_address;
  logic active_address;
  logic read_only_address;
  logic mapped_address;
  logic update_busy;

  assign identity_address = csr_address == 11'h000;
  assign control_address = csr_address == 11'h001;
  assign command_address = csr_address == 11'h002;
  assign status_address = csr_address == 11'h003;
  assign cycles_address = csr_address == 11'h004;
  assign swaps_address = csr_address == 11'h005;
  assign row_address = csr_address == 11'h008;
  assign capture_address = csr_address[10:2] == 9'h004;
  assign shadow_address = csr_address[10:6] == 5'h01 && csr_address[5:0] < 6'(WORD_COUNT);
  assign active_address = csr_address[10:6] == 5'h02 && csr_address[5:0] < 6'(WORD_COUNT);
  assign read_only_address = identity_address || status_address || cycles_address || swaps_address || capture_address || active_address;
  assign mapped_address = read_only_address || control_address || command_address || row_address || shadow_address;
  assign update_busy = status[0];

  // The decode is registered to keep it apart from the load and start paths.
  logic select_identity;
  logic select_control;
  logic select_command;
  logic select_status;
  logic select_cycles;
  logic select_swaps;
  logic select_row;
  logic select_shadow;
  logic select_active;
  logic refuse;
  logic needs_load;
  logic needs_readback;
  logic needs_start;

  always_ff @(posedge clk) begin
    if (state == STATE_DECODE) begin
      select_identity <= identity_address;
      select_control <= control_address;
      select_command <= command_address;
      select_status <= status_address;
      select_cycles <= cycles_address;
      select_swaps <= swaps_address;
      select_row <= row_address;
      select_shadow <= shadow_address;
      select_active <= active_address;
      refuse <= !mapped_address || (csr_write && read_only_address) || (capture_address && update_busy) || (csr_write && shadow_address && !override) || (csr_write && command_address && csr_wdata[0] && update_busy);
      needs_load <= csr_write && ((shadow_address && override) || (command_address && csr_wdata[1] && !(csr_wdata[0] && update_busy)));
      needs_readback <= !csr_write && capture_address && !update_busy;
      needs_start <= csr_write && command_address && csr_wdata[0] && !update_busy;
    end
  end

  // EXECUTION
  assign ring_load_valid = state == STATE_EXECUTE && needs_load;
  assign ring_load_arm = select_command;
  assign ring_load_index = csr_address[5:0];
  assign ring_load_data = csr_wdata[11:0];

  assign readback_valid = state == STATE_EXECUTE && needs_readback && !readback_pending;
  assign readback_row = capture_row;

  always_comb begin
    csr_response = 1'b0;
    if (state == STATE_EXECUTE)
      csr_response = !needs_readback && (!needs_load || ring_load_accept);
    else if (state == STATE_READBACK)
      csr_response = readback_done;
  end

  // A readback dropped by a ring reset still returns, so a new one waits for it.
  always_ff @(posedge clk) begin
    if (reset)
      readback_pending <= 1'b0;
    else if (readback_valid)
      readback_pending <= 1'b1;
    else if (readback_done)
      readback_pending <= 1'b0;
  end

  // READ DATA
  logic [15:0] read_value;

  assign read_index = csr_address[5:0];

  always_comb begin
    read_value = 16'd0;
    if (select_identity)
      read_value = IDENTITY;
    if (select_control)
      read_value = {13'd0, swap_hold, override, cancel_enable};
    if (select_status)
      read_value = {8'd0, status};
    if (select_cycles)
      read_value = update_cycles;
    if (select_swaps)
      read_value = swap_count;
    if (select_row)
      read_value = {4'd0, capture_row};
    if (select_shadow)
      read_value = {{4{shadow_data[11]}}, shadow_data};
    if (select_active)
      read_value = {{4{active_data[11]}}, active_data};
  end

  assign csr_error = refuse;

  always_comb begin
    csr_rdata = read_value;
    if (state == STATE_READBACK)
      csr_rdata = readback_data[16 * csr_address[1:0] +: 16];
    if (refuse || csr_write)
      csr_rdata = 16'd0;
  end

  // REGISTERS
  logic register_write;

  assign register_write = state == STATE_EXECUTE && csr_response && csr_write && !refuse;
  assign start_request = register_write && needs_start;
  assign override_write = register_write && select_control && csr_wdata[1];

  always_ff @(posedge clk) begin
    if (reset) begin
      cancel_enable <= 1'b0;
      override <= 1'b0;
      swap_hold <= 1'b0;
      capture_row <= 12'd0;
    end else if (register_write) begin
      if (select_control) begin
        cancel_enable <= csr_wdata[0];
        override <= csr_wdata[1];
        swap_hold <= csr_wdata[2];
      end
      if (select_row)
        capture_row <= csr_wdata[11:0];
    end
  end

endmodule
