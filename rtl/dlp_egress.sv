// Output window reader, output queue and IFFT stream master.
module dlp_egress (
  input  logic         clk,
  input  logic         port_clk,       // free-running, for the stream's port registers
  input  logic         rst,
  input  logic         re_issue,
  input  logic         re_valid,
  input  logic         re_first,
  input  logic         re_last,
  input  logic [5:0]   re_symbol_id,
  input  logic         write_done,     // an RE's last group is written this cycle
  output logic         read_request,
  output logic [7:0]   read_address,   // {beat, slot}
  input  logic         read_grant,
  input  logic [255:0] read_data,
  output logic [255:0] m_axis_tdata,
  output logic [7:0]   m_axis_tuser,
  output logic         m_axis_tlast,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  output logic         win_space,
  output logic         clock_request
);

  // Symbols have at least 12 REs, so at most 11 symbol ends lie among 128 REs
  localparam int END_DEPTH = 11;

  // WINDOW OCCUPANCY

  // A departure is counted one cycle late to keep m_axis_tready off the counter
  logic [7:0] outstanding;
  logic       departed;

  always_ff @(posedge port_clk) begin
    if (rst) begin
      departed <= 1'b0;
    end else begin
      departed <= m_axis_tvalid & m_axis_tready & m_axis_tuser[6];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      outstanding <= '0;
    end else if (re_issue | departed) begin
      outstanding <= outstanding + 8'(re_issue) - 8'(departed);
    end
  end

  assign win_space = ~outstanding[7];
  assign clock_request = re_issue | re_valid | (|outstanding);

  // SYMBOL ENDS

  // Slot and symbol of every RE that closes a symbol, oldest in entry 0
  logic [6:0]                valid_slot;
  logic [5:0]                newest_symbol;
  logic [END_DEPTH-1:0][6:0] end_slot;
  logic [END_DEPTH-1:0][5:0] end_symbol;
  logic [3:0]                end_count;
  logic [3:0]                end_tail;
  logic                      end_push;
  logic                      end_pop;

  assign end_push = re_valid & re_last;
  assign end_tail = end_count - 4'(end_pop);

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_slot <= '0;
    end else if (re_valid) begin
      valid_slot <= valid_slot + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (re_valid) begin
      newest_symbol <= re_symbol_id;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      end_count <= '0;
    end else if (end_push | end_pop) begin
      end_count <= end_tail + 4'(end_push);
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < END_DEPTH - 1; e++) begin
      if (end_pop) begin
        end_slot[e] <= end_slot[e+1];
        end_symbol[e] <= end_symbol[e+1];
      end
    end
    for (int e = 0; e < END_DEPTH; e++) begin
      if (end_push && end_tail == 4'(e)) begin
        end_slot[e] <= valid_slot;
        end_symbol[e] <= re_symbol_id;
      end
    end
  end

  // WINDOW READS

  // With no symbol end pending, the RE read belongs to the newest RE's symbol
  logic [7:0] ready_count;  // REs written and not yet read
  logic [6:0] read_slot;
  logic       read_beat;
  logic       read_done;
  logic       read_is_last;
  logic [5:0] read_symbol;
  logic       symbol_start;

  assign read_address = {read_beat, read_slot};
  assign read_done = read_grant & read_beat;
  assign read_is_last = (end_count != '0) & (end_slot[0] == read_slot);
  assign read_symbol = (end_count != '0) ? end_symbol[0] : newest_symbol;
  assign end_pop = read_done & read_is_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_count <= '0;
    end else if (write_done | read_done) begin
      ready_count <= ready_count + 8'(write_done) - 8'(read_done);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_beat <= 1'b0;
    end else if (read_grant) begin
      read_beat <= ~read_beat;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_slot <= '0;
    end else if (read_done) begin
      read_slot <= read_slot + 1'b1;
    end
  end

  // Every symbol is read out in full, so an RE opens a symbol when the one before closed one
  always_ff @(posedge clk) begin
    if (rst) begin
      symbol_start <= 1'b1;
    end else if (read_done) begin
      symbol_start <= read_is_last;
    end
  end

  // OUTPUT QUEUE
  // The stream registers, the spare entry and every flop that samples m_axis_tready run on the
  // free clock with the deframer's port registers. m_axis_tready then meets only gates on that clock, which see it with the port
  // registers and not at the top of the output branch. Their sources hold while the output gate
  // is off.

  // Two entries (the stream register and a spare), counted together with the read in flight
  logic         arriving;
  logic [7:0]   arriving_user;
  logic         arriving_last;
  logic         spare_valid;
  logic [255:0] spare_data;
  logic [7:0]   spare_user;
  logic         spare_last;
  logic         queue_full;
  logic         out_ready;

  assign queue_full = (m_axis_tvalid & spare_valid) | (arriving & (m_axis_tvalid | spare_valid));
  assign read_request = (ready_count != '0) & ~queue_full;
  assign out_ready = ~m_axis_tvalid | m_axis_tready;

  always_ff @(posedge clk) begin
    if (rst) begin
      arriving <= 1'b0;
    end else begin
      arriving <= read_grant;
    end
  end

  always_ff @(posedge clk) begin
    if (read_grant) begin
      arriving_user <= {symbol_start & ~read_beat, read_beat, read_symbol};
      arriving_last <= read_is_last & read_beat;
    end
  end

  always_ff @(posedge port_clk) begin
    if (rst) begin
      m_axis_tvalid <= 1'b0;
    end else if (out_ready) begin
      m_axis_tvalid <= spare_valid | arriving;
    end
  end

  always_ff @(posedge port_clk) begin
    if (out_ready & (spare_valid | arriving)) begin
      m_axis_tdata <= spare_valid ? spare_data : read_data;
    end
  end

  // The stream's control fields are reset, so that none of them is unknown after reset.
  always_ff @(posedge port_clk) begin
    if (rst) begin
      m_axis_tuser <= '0;
      m_axis_tlast <= 1'b0;
    end else if (out_ready & (spare_valid | arriving)) begin
      m_axis_tuser <= spare_valid ? spare_user : arriving_user;
      m_axis_tlast <= spare_valid ? spare_last : arriving_last;
    end
  end

  always_ff @(posedge port_clk) begin
    if (rst) begin
      spare_valid <= 1'b0;
    end else begin
      spare_valid <= out_ready ? (spare_valid & arriving) : (spare_valid | arriving);
    end
  end

  always_ff @(posedge port_clk) begin
    if (arriving & (spare_valid | ~out_ready)) begin
      spare_data <= read_data;
      spare_user <= arriving_user;
      spare_last <= arriving_last;
    end
  end

  // CHECKS

  // The first-beat flag is derived from the previous RE, so re_first only serves this check
  logic expect_first;

  always_ff @(posedge clk) begin
    if (rst) begin
      expect_first <= 1'b1;
    end else if (re_valid) begin
      expect_first <= re_last;
    end
  end

  issue_needs_space: assert property (@(posedge clk) disable iff (rst) !re_issue || win_space);
  first_follows_last: assert property (@(posedge clk) disable iff (rst) !re_valid || re_first == expect_first);
  symbol_ends_fit: assert property (@(posedge clk) disable iff (rst) !end_push || end_tail < 4'(END_DEPTH));
  queue_never_drops: assert property (@(posedge clk) disable iff (rst) !arriving || !spare_valid || out_ready);

endmodule
