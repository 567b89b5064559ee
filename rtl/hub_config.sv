// Configuration forwarding: writes to every slice, reads to the named slice.
module hub_config (
  input  logic            clk,
  input  logic            reset_n,

  // from the configuration unit
  input  logic            cfg_valid,
  input  logic [1:0]      cfg_op,
  input  logic [1:0]      cfg_slice,
  input  logic [2:0]      cfg_lane,
  input  logic            cfg_half,
  input  logic [1:0]      cfg_word,
  input  logic [7:0]      cfg_addr,
  input  logic [127:0]    cfg_data,

  // to the slices
  output logic [3:0]      slice_cfg_valid,
  output logic [3:0][1:0] slice_cfg_op,
  output logic [3:0][2:0] slice_cfg_lane,
  output logic [3:0]      slice_cfg_half,
  output logic [3:0][1:0] slice_cfg_word,
  output logic [3:0][7:0] slice_cfg_addr,

  // row data travels on the job data bus of each slice
  output logic [3:0]      forward,
  output logic [127:0]    forward_data
);

  // INPUT CAPTURE
  logic       capture_valid;
  logic [1:0] capture_op;
  logic [1:0] capture_slice;
  logic [2:0] capture_lane;
  logic       capture_half;
  logic [1:0] capture_word;
  logic [7:0] capture_addr;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= cfg_valid;
    end
  end

  always_ff @(posedge clk) begin
    capture_op    <= cfg_op;
    capture_slice <= cfg_slice;
    capture_lane  <= cfg_lane;
    capture_half  <= cfg_half;
    capture_word  <= cfg_word;
    capture_addr  <= cfg_addr;
    forward_data  <= cfg_data;
  end

  // SLICE SELECT
  // Ops 0 and 1 are writes, 2 and 3 reads.
  always_comb begin
    for (int slice = 0; slice < 4; slice++) begin
      forward[slice] = capture_valid && (!capture_op[1] || (capture_slice == 2'(slice)));
    end
  end

  // OUTPUT REGISTERS
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      slice_cfg_valid <= 4'd0;
    end else begin
      slice_cfg_valid <= forward;
    end
  end

  always_ff @(posedge clk) begin
    for (int slice = 0; slice < 4; slice++) begin
      if (forward[slice]) begin
        slice_cfg_op[slice]   <= capture_op;
        slice_cfg_lane[slice] <= capture_lane;
        slice_cfg_half[slice] <= capture_half;
        slice_cfg_word[slice] <= capture_word;
        slice_cfg_addr[slice] <= capture_addr;
      end
    end
  end

endmodule
