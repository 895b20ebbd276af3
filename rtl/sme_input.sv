// Input stream unit

module sme_input #(
  parameter bit CONFIG = 1'b0
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [63:0] s_tdata,
  input  logic        s_tvalid,
  output logic        s_tready,
  input  logic        s_tlast,
  input  logic        s_tfirst,
  input  logic        s_tconfig,

  input  logic        row_free,

  output logic        pix_valid,
  output logic [63:0] pix_data,
  output logic        pix_first,
  output logic        pix_frame,
  output logic [7:0]  texture_min,
  output logic [7:0]  conf_min
);

  logic        ready_q;
  logic        port_valid;
  logic [63:0] port_data;
  logic        port_last;
  logic        port_first;
  logic        port_config;
  logic        skid_valid;
  logic [63:0] skid_data;
  logic        skid_last;
  logic        skid_first;
  logic        skid_config;

  logic        head_valid;
  logic [63:0] head_data;
  logic        head_last;
  logic        head_first;
  logic        head_config;

  logic        seen;
  logic        credit;
  logic        pad;
  logic        discard;
  logic [8:0]  count;
  logic        row_open;
  logic        row_end;

  logic        take_config;
  logic        drop_beat;
  logic        pad_start;
  logic        emit_pixel;
  logic        row_start;
  logic        pop;
  logic        skid_load;
  logic        skid_valid_next;

  // Capture the port and spill to the skid. The port register loads on every
  // cycle with tready high, so a beat that was not taken moves to the skid
  // register before it is overwritten.
  always_ff @(posedge clk) begin
    if (ready_q) begin
      port_data  <= s_tdata;
      port_last  <= s_tlast;
      port_first <= s_tfirst;
    end
    if (skid_load) begin
      skid_data  <= port_data;
      skid_last  <= port_last;
      skid_first <= port_first;
    end
  end

  if (CONFIG) begin : g_config_flag
    always_ff @(posedge clk) begin
      if (ready_q) begin
        port_config <= s_tconfig;
      end
      if (skid_load) begin
        skid_config <= port_config;
      end
    end
  end else begin : g_no_config_flag
    assign port_config = 1'b0;
    assign skid_config = 1'b0;
  end

  always_comb begin
    skid_load = 1'b0;
    if (!skid_valid && ready_q && port_valid && !pop) begin
      skid_load = 1'b1;
    end
  end

  assign skid_valid_next = skid_valid ? !pop : skid_load;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_q    <= 1'b0;
      port_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      ready_q    <= !skid_valid_next;
      skid_valid <= skid_valid_next;
      if (ready_q) begin
        port_valid <= s_tvalid;
      end else if (pop && !skid_valid) begin
        port_valid <= 1'b0;
      end
    end
  end

  assign s_tready = ready_q;

  // Select the oldest beat
  assign head_valid  = skid_valid | port_valid;
  assign head_data   = skid_valid ? skid_data : port_data;
  assign head_last   = skid_valid ? skid_last : port_last;
  assign head_first  = skid_valid ? skid_first : port_first;
  assign head_config = skid_valid ? skid_config : port_config;

  // Decide what the head beat does
  assign row_open = (count != 9'd0);
  assign row_end  = (count == 9'd511);

  always_comb begin
    take_config = 1'b0;
    drop_beat   = 1'b0;
    pad_start   = 1'b0;
    emit_pixel  = 1'b0;
    if (!pad && head_valid) begin
      if (head_config) begin
        take_config = 1'b1;
      end else if (head_first && row_open) begin
        pad_start = 1'b1;
      end else if (!head_first && (!seen || discard)) begin
        drop_beat = 1'b1;
      end else if (row_open || credit) begin
        emit_pixel = 1'b1;
      end
    end
  end

  assign pop       = take_config | drop_beat | emit_pixel;
  assign row_start = emit_pixel & !row_open;

  // Count pixels and track the row
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seen    <= 1'b0;
      credit  <= 1'b1;
      pad     <= 1'b0;
      discard <= 1'b0;
      count   <= 9'd0;
    end else begin
      if (emit_pixel && head_first) begin
        seen <= 1'b1;
      end

      if (row_start) begin
        credit <= 1'b0;
      end else if (row_free) begin
        credit <= 1'b1;
      end

      if (pad || emit_pixel) begin
        count <= count + 9'd1;
      end

      if (pad_start || (emit_pixel && head_last && !row_end)) begin
        pad <= 1'b1;
      end else if (pad && row_end) begin
        pad <= 1'b0;
      end

      if (emit_pixel && row_end && !head_last) begin
        discard <= 1'b1;
      end else if ((drop_beat && head_last) || emit_pixel) begin
        discard <= 1'b0;
      end
    end
  end

  // Load the pixel register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pix_valid <= 1'b0;
    end else begin
      pix_valid <= pad | emit_pixel;
    end
  end

  always_ff @(posedge clk) begin
    if (pad || emit_pixel) begin
      pix_data  <= pad ? 64'd0 : head_data;
      pix_first <= !row_open;
      pix_frame <= !pad && head_first;
    end
  end

  // Keep pending and active configuration
  if (CONFIG) begin : g_config
    logic [7:0] pending_texture;
    logic [7:0] pending_conf;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        pending_texture <= 8'd0;
        pending_conf    <= 8'd0;
        texture_min     <= 8'd0;
        conf_min        <= 8'd0;
      end else begin
        if (take_config) begin
          pending_texture <= head_data[7:0];
          pending_conf    <= head_data[15:8];
        end
        if (emit_pixel && head_first) begin
          texture_min <= pending_texture;
          conf_min    <= pending_conf;
        end
      end
    end
  end else begin : g_no_config
    assign texture_min = 8'd0;
    assign conf_min    = 8'd0;
  end

endmodule
