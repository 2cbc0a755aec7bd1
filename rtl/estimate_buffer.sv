module estimate_buffer (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic [3:0]  macro_claim,
  input  logic        write_valid,
  input  logic        write_last,
  input  logic        write_bank,
  input  logic [8:0]  write_index,
  input  logic [63:0] write_data,
  input  logic        pass2_start,
  input  logic        pass2_read_enable,
  output logic        read_valid,
  output logic        read_first,
  output logic        read_last,
  output logic [63:0] read_data,
  output logic [3:0]  macro_held
);

  // closed branch-symbols, oldest first
  // three can wait at once, because the one after next can close early in the lower macro
  // that the oldest has released while the oldest is still read from its upper macro
  logic [3:0][8:0] queue_last;
  logic [3:0]      queue_bank;
  logic [1:0]      queue_head;
  logic [1:0]      queue_tail;
  logic            queue_empty;

  assign queue_empty = queue_head == queue_tail;

  always_ff @(posedge clk) begin
    if (write_valid && write_last) begin
      queue_last[queue_tail] <= write_index;
      queue_bank[queue_tail] <= write_bank;
    end
  end

  // read walk
  logic [1:0] starts_pending;
  logic [8:0] walk_word;
  logic       walk_active;
  logic       walk_end;
  logic       issue;
  logic [1:0] read_macro;
  logic       release_now;
  logic [3:0] release_macro;

  assign walk_active = (starts_pending != 2'd0 || pass2_start) && !queue_empty;
  assign issue = walk_active && pass2_read_enable;
  assign walk_end = walk_word == queue_last[queue_head];
  assign read_macro = {queue_bank[queue_head], walk_word[8]};

  // a macro is free once the read of its last word is issued
  assign release_now = issue && (walk_end || walk_word[7:0] == 8'hff);

  always_comb begin
    release_macro = 4'b0000;
    release_macro[read_macro] = release_now;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_head <= 2'd0;
      queue_tail <= 2'd0;
      starts_pending <= 2'd0;
      walk_word <= 9'd0;
    end else begin
      if (write_valid && write_last) begin
        queue_tail <= queue_tail + 2'd1;
      end

      if (issue && walk_end) begin
        queue_head <= queue_head + 2'd1;
      end

      starts_pending <= starts_pending + {1'b0, pass2_start} - {1'b0, issue && walk_end};

      if (issue) begin
        walk_word <= walk_end ? 9'd0 : walk_word + 9'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      macro_held <= 4'b0000;
    end else begin
      macro_held <= (macro_held & ~release_macro) | macro_claim;
    end
  end

  // macro inputs
  logic [3:0]       chip_enable;
  logic [3:0]       write_enable;
  logic [3:0][7:0]  address;
  logic [3:0][63:0] macro_read_data;

  for (genvar m = 0; m < 4; m++) begin : g_macro
    logic write_hit;
    logic read_hit;

    assign write_hit = write_valid && {write_bank, write_index[8]} == 2'(m);
    assign read_hit = issue && read_macro == 2'(m);

    always_ff @(posedge clk) begin
      if (rst) begin
        chip_enable[m] <= 1'b0;
      end else begin
        chip_enable[m] <= write_hit || read_hit;
      end
    end

    always_ff @(posedge clk) begin
      write_enable[m] <= write_hit;
      address[m] <= write_hit ? write_index[7:0] : walk_word[7:0];
    end

    sram_256x64 u_sram (
      .clk          (clk),
      .chip_enable  (chip_enable[m]),
      .write_enable (write_enable[m]),
      .address      (address[m]),
      .write_data   (write_data),
      .read_data    (macro_read_data[m])
    );
  end

  // read pipeline, the macro reads in the cycle after the address is registered
  logic       address_valid;
  logic       address_first;
  logic       address_last;
  logic [1:0] address_macro;
  logic       fetch_valid;
  logic       fetch_first;
  logic       fetch_last;
  logic [1:0] fetch_macro;

  always_ff @(posedge clk) begin
    if (rst) begin
      address_valid <= 1'b0;
      fetch_valid <= 1'b0;
      read_valid <= 1'b0;
    end else begin
      address_valid <= issue;
      fetch_valid <= address_valid;
      read_valid <= fetch_valid;
    end
  end

  always_ff @(posedge clk) begin
    address_first <= issue && walk_word == 9'd0;
    address_last <= issue && walk_end;
    address_macro <= read_macro;
    fetch_first <= address_first;
    fetch_last <= address_last;
    fetch_macro <= address_macro;
    read_first <= fetch_first;
    read_last <= fetch_last;
  end

  always_ff @(posedge clk) begin
    if (fetch_valid) begin
      read_data <= macro_read_data[fetch_macro];
    end
  end

endmodule
