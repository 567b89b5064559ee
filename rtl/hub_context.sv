// Context store of eight SRAM banks with reset walk and fixed access priority.
module hub_context (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         test_mode,

  // save write
  input  logic         write_valid,
  input  logic [10:0]  write_session,
  input  logic [127:0] write_data,
  output logic         write_grant,

  // restore read
  input  logic         read_valid,
  input  logic [10:0]  read_session,
  output logic         read_grant,
  output logic [127:0] read_data,        // valid the cycle after read_grant

  output logic         walk_active,
  output logic         walk_done
);

  // RESET WALK
  logic [7:0] walk_row;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      walk_active <= 1'b1;
      walk_row    <= 8'd0;
      walk_done   <= 1'b0;
    end else if (walk_active) begin
      walk_row <= walk_row + 8'd1;
      if (walk_row == 8'd255) begin
        walk_active <= 1'b0;
        walk_done   <= 1'b1;
      end
    end
  end

  // PRIORITY
  // The walk holds off every access, and a save write holds off a restore read of the same bank.
  logic [2:0] write_bank;
  logic [2:0] read_bank;

  assign write_bank  = write_session[10:8];
  assign read_bank   = read_session[10:8];
  assign write_grant = write_valid && !walk_active;
  assign read_grant  = read_valid && !walk_active && !(write_valid && (write_bank == read_bank));

  // BANK CONTROLS
  logic [7:0]       bank_enable;
  logic [7:0]       bank_write;
  logic [7:0][7:0]  bank_address;
  logic [127:0]     bank_write_data;

  assign bank_write_data = walk_active ? 128'd0 : write_data;

  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      bank_write[bank]  = walk_active || (write_grant && (write_bank == 3'(bank)));
      bank_enable[bank] = bank_write[bank] || (read_grant && (read_bank == 3'(bank)));
      if (walk_active) begin
        bank_address[bank] = walk_row;
      end else if (write_grant && (write_bank == 3'(bank))) begin
        bank_address[bank] = write_session[7:0];
      end else begin
        bank_address[bank] = read_session[7:0];
      end
    end
  end

  // BANKS
  // Each bank is clocked only in a cycle that accesses it.
  logic [7:0]         bank_clock;
  logic [127:0]       bank_read_data [8];

  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    clock_gate u_gate (
      .clk       (clk),
      .enable    (bank_enable[bank]),
      .test_mode (test_mode),
      .gated_clk (bank_clock[bank])
    );

    sram_256x128 u_sram (
      .clk        (bank_clock[bank]),
      .enable     (bank_enable[bank]),
      .write      (bank_write[bank]),
      .address    (bank_address[bank]),
      .write_data (bank_write_data),
      .read_data  (bank_read_data[bank])
    );
  end

  // READ RETURN
  logic [2:0] return_bank;

  always_ff @(posedge clk) begin
    if (read_grant) begin
      return_bank <= read_bank;
    end
  end

  // The floorplan stands banks 0, 1, 4 and 5 in the south half and 2, 3, 6 and 7 in the
  // north half (bank bit 1). Each half is chosen on kept wires of its own, so that only one
  // word per half crosses the middle of the logic column: read as one choice of eight, all
  // four far banks' words crossed it, and global routing fell 48 tracks short there.
  (* keep *) logic [127:0] south_read_data;
  (* keep *) logic [127:0] north_read_data;

  assign south_read_data = bank_read_data[{return_bank[2], 1'b0, return_bank[0]}];
  assign north_read_data = bank_read_data[{return_bank[2], 1'b1, return_bank[0]}];
  assign read_data       = return_bank[1] ? north_read_data : south_read_data;

endmodule
