module ahb_bridge (
  input  logic        hclk,
  input  logic        hrst,
  input  logic        hresetn_synced,
  input  logic        ahb_hsel,
  input  logic [15:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hresp,
  output logic        irq,
  input  logic        clk,
  input  logic        rst,
  output logic        req_valid,
  output logic        req_write,
  output logic [15:0] req_address,
  output logic [31:0] req_write_data,
  input  logic        resp_valid,
  input  logic        resp_error,
  input  logic [31:0] resp_read_data,
  input  logic        irq_level
);

  localparam logic [1:0] NONSEQ = 2'b10;
  localparam logic [1:0] SEQ = 2'b11;

  localparam logic [3:0] IDLE = 4'd0;
  localparam logic [3:0] HELD_1 = 4'd1;
  localparam logic [3:0] HELD_2 = 4'd2;
  localparam logic [3:0] HELD_3 = 4'd3;
  localparam logic [3:0] WAIT = 4'd4;
  localparam logic [3:0] BUSY = 4'd5;
  localparam logic [3:0] ACK = 4'd6;
  localparam logic [3:0] SETTLE_1 = 4'd7;
  localparam logic [3:0] SETTLE_2 = 4'd8;
  localparam logic [3:0] SETTLE_3 = 4'd9;
  localparam logic [3:0] ERROR_FIRST = 4'd10;
  localparam logic [3:0] ERROR_LAST = 4'd11;
  localparam logic [3:0] DONE = 4'd12;

  // keep the binary encoding: synthesis recoded it one-hot under the same
  // name, which the register-by-register comparison with the RTL cannot match
  (* fsm_encoding = "none" *)
  logic [3:0]  state;
  logic [3:0]  state_next;
  logic        address_phase;
  logic        capture;
  logic        launch;
  logic        acknowledge;
  logic        toggles_agree;
  logic        irq_register_write;
  logic [15:0] address;
  logic        write;
  logic        size_ok;
  logic [31:0] request_write_data;
  logic        request_toggle;
  logic        response_toggle_synced;
  logic        response_error_held;
  logic        irq_synced;

  logic        request_toggle_synced;
  logic        fabric_running_synced;
  logic        fabric_in_reset;
  logic        issue;
  logic        pending;
  logic        response_toggle;
  logic        response_error;
  logic [31:0] response_read_data;

  // hclk side

  sync_2ff u_response_sync (
    .clk      (hclk),
    .data_in  (response_toggle),
    .data_out (response_toggle_synced)
  );

  sync_2ff u_irq_sync (
    .clk      (hclk),
    .data_in  (irq_level),
    .data_out (irq_synced)
  );

  assign address_phase = ahb_hsel & ahb_hready & ((ahb_htrans == NONSEQ) | (ahb_htrans == SEQ));
  assign toggles_agree = request_toggle == response_toggle_synced;
  assign irq_register_write = write & (address[15:3] == 13'd2) & (address[1:0] == 2'd0);

  always_comb begin
    case (state)
      IDLE, DONE, ERROR_LAST: state_next = address_phase ? WAIT : IDLE;
      HELD_1, HELD_2, HELD_3: state_next = WAIT;
      WAIT: begin
        if (!size_ok)
          state_next = ERROR_FIRST;
        else if (toggles_agree)
          state_next = BUSY;
        else
          state_next = WAIT;
      end
      BUSY: state_next = toggles_agree ? ACK : BUSY;
      ACK: begin
        if (response_error_held)
          state_next = ERROR_FIRST;
        else if (irq_register_write)
          state_next = SETTLE_1;
        else
          state_next = DONE;
      end
      SETTLE_1: state_next = SETTLE_2;
      SETTLE_2: state_next = SETTLE_3;
      SETTLE_3: state_next = DONE;
      ERROR_FIRST: state_next = ERROR_LAST;
      default: state_next = IDLE;
    endcase

    // An address phase seen during the synchronized reset is held and served
    // once the reset ends, because the master leaves reset up to three cycles
    // earlier. A longer hold cannot be a real access (the master drives IDLE
    // while hresetn is low), so it is dropped, which also clears a held state
    // left by power-up.
    if (hrst) begin
      case (state)
        IDLE, DONE, ERROR_LAST: state_next = address_phase ? HELD_1 : IDLE;
        HELD_1: state_next = HELD_2;
        HELD_2: state_next = HELD_3;
        default: state_next = IDLE;
      endcase
    end
  end

  assign capture = ahb_hreadyout & address_phase;
  assign launch = (state == WAIT) & (state_next == BUSY);
  assign acknowledge = (state == BUSY) & (state_next == ACK);

  always_ff @(posedge hclk) begin
    state <= state_next;
    ahb_hreadyout <= (state_next == IDLE) | (state_next == DONE) | (state_next == ERROR_LAST);
    ahb_hresp <= (state_next == ERROR_FIRST) | (state_next == ERROR_LAST);
  end

  // address phase and request payload
  always_ff @(posedge hclk) begin
    if (capture) begin
      address <= ahb_haddr;
      write <= ahb_hwrite;
      size_ok <= ahb_hsize == 3'd2;
    end
    if (launch && write) begin
      request_write_data <= ahb_hwdata;
    end
  end

  always_ff @(posedge hclk) begin
    if (hrst)
      request_toggle <= 1'b0;
    else if (launch)
      request_toggle <= ~request_toggle;
  end

  // response payload
  always_ff @(posedge hclk) begin
    if (acknowledge) begin
      ahb_hrdata <= response_read_data;
      response_error_held <= response_error;
    end
  end

  always_ff @(posedge hclk) begin
    if (hrst)
      irq <= 1'b0;
    else
      irq <= irq_synced;
  end

  // clk side

  sync_2ff u_request_sync (
    .clk      (clk),
    .data_in  (request_toggle),
    .data_out (request_toggle_synced)
  );

  sync_2ff u_fabric_reset_sync (
    .clk      (clk),
    .data_in  (hresetn_synced),
    .data_out (fabric_running_synced)
  );

  assign fabric_in_reset = ~fabric_running_synced;
  assign issue = ~fabric_in_reset & ~pending & (request_toggle_synced != response_toggle);

  always_ff @(posedge clk) begin
    if (rst) begin
      req_valid <= 1'b0;
      pending <= 1'b0;
    end else begin
      req_valid <= issue;
      if (issue)
        pending <= 1'b1;
      else if (resp_valid)
        pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      req_address <= address;
      req_write <= write;
      req_write_data <= request_write_data;
    end
  end

  // Only this side copies the other in reset. The request toggle is cleared by
  // the fabric reset alone, so copying it here answers any request that meets
  // a reset with ERROR and never replays one afterwards.
  always_ff @(posedge clk) begin
    if (rst || fabric_in_reset) begin
      response_toggle <= request_toggle_synced;
      if (request_toggle_synced != response_toggle)
        response_error <= 1'b1;
    end else if (resp_valid) begin
      response_toggle <= request_toggle_synced;
      response_error <= resp_error;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst && !fabric_in_reset && resp_valid)
      response_read_data <= resp_read_data;
  end

endmodule
