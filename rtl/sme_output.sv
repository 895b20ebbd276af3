// Result collection and output stream

module sme_output
  import sme_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  input  logic [3:0]       res_valid,
  input  logic [3:0][31:0] res_data,
  input  logic [3:0]       res_last,
  output logic [3:0]       res_credit,

  input  logic             row_push,
  input  logic             row_frame,

  output logic [31:0]      m_tdata,
  output logic             m_tvalid,
  input  logic             m_tready,
  output logic             m_tlast,
  output logic             m_tuser
);

  localparam int WORD_BITS = 34;
  localparam int ROW_SLOTS = 8;

  logic [1:0]             west_valid;
  logic [1:0][31:0]       west_data;
  logic [1:0]             west_last;
  logic [3:0]             near_valid;
  logic [3:0][31:0]       near_data;
  logic [3:0]             near_last;
  logic [1:0]             west_credit;

  logic [1:0]             current;
  logic                   word_valid;
  logic [31:0]            word_data;
  logic                   word_last;
  logic                   word_first;

  logic [ROW_SLOTS-1:0]   row_frames;
  logic [2:0]             row_write;
  logic [2:0]             row_read;
  logic [3:0]             row_count;

  logic [WORD_BITS-1:0]   buffer [RESULT_BUFFER_WORDS];
  logic [3:0]             write_ptr;
  logic [3:0]             read_ptr;
  logic [4:0]             count;
  logic [4:0]             reserved;
  logic [9:0]             row_credits;
  logic                   give;

  logic [WORD_BITS-1:0]   arrival;
  logic                   bypass;
  logic                   store;
  logic                   pop;
  logic                   take;
  logic [WORD_BITS-1:0]   head;
  logic                   spare_valid;
  logic [WORD_BITS-1:0]   spare;
  logic                   out_load;

  // Register the results, twice from the west pair
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      west_valid <= 2'd0;
      near_valid <= 4'd0;
    end else begin
      west_valid <= res_valid[1:0];
      near_valid <= {res_valid[3:2], west_valid};
    end
  end

  always_ff @(posedge clk) begin
    west_data <= res_data[1:0];
    west_last <= res_last[1:0];
    near_data <= {res_data[3:2], west_data};
    near_last <= {res_last[3:2], west_last};
  end

  // Take words from the oldest row's partition
  assign word_valid = near_valid[current];
  assign word_data  = near_data[current];
  assign word_last  = near_last[current];

  // Queue the rows' frame marks
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_write <= 3'd0;
      row_read  <= 3'd0;
      row_count <= 4'd0;
    end else begin
      if (row_push) begin
        row_write <= row_write + 3'd1;
      end
      if (word_valid && word_last) begin
        row_read <= row_read + 3'd1;
      end
      row_count <= row_count + 4'(row_push) - 4'(word_valid && word_last);
    end
  end

  always_ff @(posedge clk) begin
    if (row_push) begin
      row_frames[row_write] <= row_frame;
    end
  end

  // Give credits against free room. A slot that a word leaves in this cycle
  // is given again at once, so the west pair's round trip of 16 cycles from
  // credit to word just fits the buffer.
  assign give = (row_count != 4'd0) && (row_credits != 10'd512) && (!reserved[4] || take);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      current     <= 2'd0;
      word_first  <= 1'b1;
      row_credits <= 10'd0;
      reserved    <= 5'd0;
      west_credit <= 2'd0;
      res_credit  <= 4'd0;
    end else begin
      if (word_valid && word_last) begin
        current     <= current + 2'd1;
        row_credits <= 10'd0;
      end else if (give) begin
        row_credits <= row_credits + 10'd1;
      end
      if (word_valid) begin
        word_first <= word_last;
      end
      reserved <= reserved + 5'(give) - 5'(take);
      for (int p = 0; p < 4; p++) begin
        if (p < 2) begin
          west_credit[p] <= give && current == 2'(p);
          res_credit[p]  <= west_credit[p];
        end else begin
          res_credit[p] <= give && current == 2'(p);
        end
      end
    end
  end

  // Buffer the words. A word that finds the buffer and the spare register
  // empty goes straight on to the output stage.
  assign arrival = {word_first & row_frames[row_read], word_last, word_data};
  assign bypass  = word_valid && (count == 5'd0) && !spare_valid;
  assign store   = word_valid && !bypass;
  assign pop     = (count != 5'd0) && !spare_valid;
  assign take    = pop | bypass;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr <= 4'd0;
      read_ptr  <= 4'd0;
      count     <= 5'd0;
    end else begin
      if (store) begin
        write_ptr <= write_ptr + 4'd1;
      end
      if (pop) begin
        read_ptr <= read_ptr + 4'd1;
      end
      count <= count + 5'(store) - 5'(pop);
    end
  end

  always_ff @(posedge clk) begin
    if (store) begin
      buffer[write_ptr] <= arrival;
    end
  end

  // Load the output register. A spare register behind it takes the word that
  // left the buffer while m_depth_tready was low, so m_depth_tready reaches
  // only these loads and the buffer pops on registered state.
  assign head     = pop ? buffer[read_ptr] : arrival;
  assign out_load = !m_tvalid || m_tready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_tvalid    <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      if (out_load) begin
        m_tvalid    <= spare_valid | take;
        spare_valid <= 1'b0;
      end else if (take) begin
        spare_valid <= 1'b1;
      end
    end
  end

  // Hold the last word while no word is waiting, so the output fields are
  // known from reset on.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      {m_tuser, m_tlast, m_tdata} <= '0;
    end else if (out_load && (spare_valid || take)) begin
      {m_tuser, m_tlast, m_tdata} <= spare_valid ? spare : head;
    end
  end

  always_ff @(posedge clk) begin
    if (!out_load && take) begin
      spare <= head;
    end
  end

  // Check credits and output
  assert property (@(posedge clk) disable iff (!rst_n)
    reserved <= 5'(RESULT_BUFFER_WORDS) && count <= reserved)
    else $error("credits beyond the result buffer's free room");

  assert property (@(posedge clk) disable iff (!rst_n)
    !(store && count == 5'(RESULT_BUFFER_WORDS)))
    else $error("result word with the buffer full");

  assert property (@(posedge clk) disable iff (!rst_n)
    (near_valid & ~(4'd1 << current)) == 4'd0)
    else $error("result word from a partition without credits");

  assert property (@(posedge clk) disable iff (!rst_n)
    !(row_push && row_count == 4'(ROW_SLOTS)))
    else $error("row order queue overflow");

  assert property (@(posedge clk) disable iff (!rst_n)
    (m_tvalid && !m_tready) |=> m_tvalid && $stable({m_tdata, m_tlast, m_tuser}))
    else $error("output word changed while waiting for m_depth_tready");

endmodule
