module bje_ring_node (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        in_valid,
  input  logic [7:0]  in_data,
  output logic        out_valid,
  output logic [7:0]  out_data,
  output logic        reg_write,
  output logic [6:0]  reg_addr,
  output logic [31:0] reg_write_data,
  input  logic [31:0] reg_read_data,
  input  logic        reg_present
);

  localparam logic [2:0] POSITION_TRAILING = 3'd6;
  localparam logic [2:0] POSITION_DROP = 3'd7;

  logic        byte_valid;
  logic [7:0]  byte_data;
  logic [2:0]  position;
  logic        frame_direct;
  logic        frame_broadcast;
  logic        frame_write;
  logic        frame_substitute;
  logic [31:0] frame_data;
  logic        take_write;
  logic        substitute_now;
  logic [7:0]  hop_byte;
  logic [7:0]  next_data;

  // input register
  // it samples the pin in reset too, to recognise and drop a frame that is
  // already running when reset ends
  always_ff @(posedge ring_clk) begin
    byte_valid <= in_valid;
    byte_data <= in_data;
  end

  // position of byte_data in its frame
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      position <= POSITION_DROP;
    end else if (!byte_valid) begin
      position <= 3'd0;
    end else if (position < POSITION_TRAILING) begin
      position <= position + 3'd1;
    end
  end

  // frame header
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      frame_direct <= 1'b0;
      frame_broadcast <= 1'b0;
      frame_write <= 1'b0;
      reg_addr <= 7'd0;
    end else if (byte_valid && position == 3'd0) begin
      frame_direct <= !byte_data[7] && byte_data[6:0] == 7'd0;
      frame_broadcast <= byte_data[7];
    end else if (byte_valid && position == 3'd1) begin
      frame_write <= byte_data[7];
      if (frame_direct || frame_broadcast) begin
        reg_addr <= byte_data[6:0];
      end
    end
  end

  assign take_write = frame_write && (frame_direct || frame_broadcast);
  assign substitute_now = frame_direct && !frame_write && reg_present;

  // read substitution flag, fixed at the first data byte
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      frame_substitute <= 1'b0;
    end else if (byte_valid && position == 3'd2) begin
      frame_substitute <= substitute_now;
    end
  end

  // frame data
  // a read captures the whole register value at the first data byte, so the
  // four bytes returned belong to one value. Each incoming byte replaces the
  // byte of that value that leaves in the same cycle.
  always_ff @(posedge ring_clk) begin
    if (byte_valid) begin
      case (position)
        3'd2: begin
          frame_data <= {reg_read_data[31:8], byte_data};
        end
        3'd3: begin
          frame_data[15:8] <= byte_data;
        end
        3'd4: begin
          frame_data[23:16] <= byte_data;
        end
        3'd5: begin
          frame_data[31:24] <= byte_data;
        end
        default: begin
        end
      endcase
    end
  end

  assign reg_write_data = frame_data;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      reg_write <= 1'b0;
    end else begin
      reg_write <= byte_valid && position == 3'd5 && take_write;
    end
  end

  // hop count
  always_comb begin
    if (byte_data[7]) begin
      hop_byte = byte_data;
    end else if (byte_data[6:0] == 7'd0) begin
      hop_byte = 8'h7f;
    end else begin
      hop_byte = {1'b0, byte_data[6:0] - 7'd1};
    end
  end

  // output byte
  always_comb begin
    case (position)
      3'd0: begin
        next_data = hop_byte;
      end
      3'd2: begin
        next_data = substitute_now ? reg_read_data[7:0] : byte_data;
      end
      3'd3: begin
        next_data = frame_substitute ? frame_data[15:8] : byte_data;
      end
      3'd4: begin
        next_data = frame_substitute ? frame_data[23:16] : byte_data;
      end
      3'd5: begin
        next_data = frame_substitute ? frame_data[31:24] : byte_data;
      end
      default: begin
        next_data = byte_data;
      end
    endcase
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      out_valid <= 1'b0;
      out_data <= 8'd0;
    end else begin
      out_valid <= byte_valid && position != POSITION_DROP;
      out_data <= next_data;
    end
  end

endmodule
