// Stream merger: puts completed packets and status records onto the output stream, oldest completion first.
// Every bank's completion entries wait in a four-entry head FIFO. Each cycle we register as the candidate
// the head with the smallest completion time (lower bank on a tie), provided it is earlier than the
// watermark of every bank whose FIFO is empty, or equal to it when that bank has the higher number. A picked
// record takes a slot of the eight-beat return buffer for its header beat and then one slot per read
// request, and reads come back through a return register for each bank, beside the bank's pins, into the
// slots reserved for them and drain in order to the output.
module stream_merger
  import seaspray_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,

  input  logic [BANKS-1:0]                  head_valid,
  input  logic [BANKS-1:0][31:0]            head_completion_time,
  input  logic [BANKS-1:0][63:0]            head_capture_time,
  input  logic [BANKS-1:0][LENGTH_BITS-1:0] head_length,
  input  logic [BANKS-1:0][TUNNEL_BITS-1:0] head_tunnel,
  input  logic [BANKS-1:0][1:0]             head_type,
  input  logic [BANKS-1:0]                  head_loss,
  input  logic [BANKS-1:0][31:0]            head_watermark,
  output logic [BANKS-1:0]                  head_credit,

  output logic [BANKS-1:0]                  rd_request,
  input  logic [BANKS-1:0]                  rd_valid,
  input  logic [BANKS-1:0][127:0]           rd_data,

  input  logic                              reply_valid,
  output logic                              reply_ready,
  input  logic [127:0]                      reply_data,

  output logic [BANKS-1:0][3:0]             read_latency_max,

  output logic                              m_axis_tvalid,
  input  logic                              m_axis_tready,
  output logic [127:0]                      m_axis_tdata,
  output logic [15:0]                       m_axis_tkeep,
  output logic                              m_axis_tlast,
  output logic                              m_axis_tuser
);

  localparam int SLOTS = 8;
  localparam int BEAT_COUNT_BITS = LENGTH_BITS - 3;

  // completion times compare modulo 2^32
  function automatic logic earlier(input logic [31:0] first, input logic [31:0] second);
    return $signed(first - second) < 0;
  endfunction

  function automatic logic [15:0] keep_mask(input logic [3:0] tail_bytes);
    return (tail_bytes == '0) ? 16'hFFFF : (16'h1 << tail_bytes) - 16'h1;
  endfunction

  logic [BANKS-1:0]              head_present;
  head_entry_t [BANKS-1:0]       head_oldest;
  logic [BANKS-1:0][31:0]        watermark;
  logic [BANKS-1:0]              head_pop;

  // Checks start once the reset has been low on two edges in a row, since from a random start
  // the reset synchronizer can pulse low for one edge. A bit always starts at 0.
  bit reset_was_low;
  bit reset_seen;

  always_ff @(posedge clk) begin
    reset_was_low <= !rst_n;
    if (reset_was_low && !rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // head FIFOs
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_head

    logic [1:0] write_pointer;
    logic [1:0] read_pointer;
    logic [2:0] count;
    head_entry_t [HEAD_FIFO_DEPTH-1:0] entries;

    // Entries are written straight from the bank's port in the same edge as its watermark, so an entry
    // is never in flight while a newer watermark is already seen.
    for (genvar entry = 0; entry < HEAD_FIFO_DEPTH; entry++) begin : g_entry
      logic        entry_clk;
      head_entry_t stored;

      clock_gate u_entry_gate (
        .clk         (clk),
        .enable      (head_valid[bank] && write_pointer == 2'(entry)),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        stored <= '{
          completion_time: head_completion_time[bank],
          capture_time:    head_capture_time[bank],
          length:          head_length[bank],
          tunnel:          head_tunnel[bank],
          packet_type:     head_type[bank],
          loss:            head_loss[bank]
        };
      end

      assign entries[entry] = stored;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_pointer <= '0;
        read_pointer <= '0;
        count <= '0;
      end else begin
        if (head_valid[bank]) begin
          write_pointer <= write_pointer + 2'd1;
        end
        if (head_pop[bank]) begin
          read_pointer <= read_pointer + 2'd1;
        end
        count <= count + 3'(head_valid[bank]) - 3'(head_pop[bank]);
      end
    end

    always_ff @(posedge clk) begin
      watermark[bank] <= head_watermark[bank];
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        head_credit[bank] <= 1'b0;
      end else begin
        head_credit[bank] <= head_pop[bank];
      end
    end

    assign head_present[bank] = count != '0;
    assign head_oldest[bank] = entries[read_pointer];

    always_ff @(posedge clk) begin
      if (rst_n && reset_seen && head_valid[bank]) begin
        assert (count != 3'(HEAD_FIFO_DEPTH))
        else $error("bank %0d: completion entry sent without a credit", bank);
      end
    end

  end

  // candidate selection
  logic [BANKS-1:0] oldest;
  logic [BANKS-1:0] clear_of_watermarks;
  logic [BANKS-1:0] candidate;

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      oldest[bank] = head_present[bank];
      clear_of_watermarks[bank] = 1'b1;
      for (int other = 0; other < BANKS; other++) begin
        if (other < bank && head_present[other]
            && !earlier(head_oldest[bank].completion_time, head_oldest[other].completion_time)) begin
          oldest[bank] = 1'b0;
        end
        if (other > bank && head_present[other]
            && earlier(head_oldest[other].completion_time, head_oldest[bank].completion_time)) begin
          oldest[bank] = 1'b0;
        end
        if (other != bank && !head_present[other]
            && !earlier(head_oldest[bank].completion_time, watermark[other])
            && !(other > bank && head_oldest[bank].completion_time == watermark[other])) begin
          clear_of_watermarks[bank] = 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      candidate <= '0;
    end else begin
      candidate <= oldest & clear_of_watermarks;
    end
  end

  // record picker
  logic                       reading;
  logic [1:0]                 read_bank;
  logic [BEAT_COUNT_BITS-1:0] reads_left;
  logic [3:0]                 tail_bytes;
  logic                       packet_picked;
  logic [3:0]                 slot_count;
  logic                       slot_free;
  logic                       picker_idle;
  logic                       take_status;
  logic                       take_packet;
  logic                       issue;
  head_entry_t                picked;
  logic [1:0]                 picked_bank;
  logic [BEAT_COUNT_BITS-1:0] picked_beats;
  logic [127:0]               record_header;

  assign slot_free = slot_count != 4'(SLOTS);
  assign picker_idle = !reading && !packet_picked;
  assign reply_ready = picker_idle && slot_free;
  assign take_status = reply_valid && reply_ready;
  assign take_packet = candidate != '0 && picker_idle && slot_free && !reply_valid;
  assign issue = reading && slot_free;
  assign head_pop = take_packet ? candidate : '0;

  always_comb begin
    picked = '0;
    picked_bank = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      if (candidate[bank]) begin
        picked = picked | head_oldest[bank];
        picked_bank = picked_bank | 2'(bank);
      end
    end
  end

  assign picked_beats = BEAT_COUNT_BITS'(({1'b0, picked.length} + 17'd15) >> 4);

  always_comb begin
    if (take_status) begin
      record_header = reply_data;
    end else begin
      record_header = {RECORD_PACKET, picked_bank, picked.loss, picked.packet_type, picked.tunnel,
                       picked.length, picked.completion_time, picked.capture_time};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reading <= 1'b0;
      packet_picked <= 1'b0;
    end else begin
      packet_picked <= take_packet;
      if (take_packet) begin
        reading <= picked_beats != '0;
      end else if (issue) begin
        reading <= reads_left != BEAT_COUNT_BITS'(1);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take_packet) begin
      read_bank <= picked_bank;
      reads_left <= picked_beats;
      tail_bytes <= picked.length[3:0];
    end else if (issue) begin
      reads_left <= reads_left - BEAT_COUNT_BITS'(1);
    end
  end

  // The header cycle between two packets keeps reads to one payload RAM of a bank apart, which the
  // bank's write buffer relies on.
  logic [2:0] read_ram;
  logic [2:0] previous_ram;
  logic [1:0] previous_bank;
  logic       previous_issue;

  always_ff @(posedge clk) begin
    if (take_packet) begin
      read_ram <= '0;
    end else if (issue) begin
      read_ram <= read_ram + 3'd1;
    end
    previous_issue <= issue;
    previous_ram <= read_ram;
    previous_bank <= read_bank;
  end

  always_ff @(posedge clk) begin
    if (rst_n && reset_seen && issue && previous_issue) begin
      assert (previous_bank != read_bank || previous_ram != read_ram)
      else $error("bank %0d: payload RAM %0d read in two successive cycles", read_bank, read_ram);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_request <= '0;
    end else begin
      for (int bank = 0; bank < BANKS; bank++) begin
        rd_request[bank] <= issue && read_bank == 2'(bank);
      end
    end
  end

  // return buffer allocation
  logic       allocate;
  logic       allocate_header;
  logic       allocate_last;
  logic [3:0] allocate_tail;
  logic [2:0] allocate_pointer;
  logic [2:0] drain_pointer;
  logic       drain;

  assign allocate_header = take_status || take_packet;
  assign allocate = allocate_header || issue;
  assign allocate_last = take_status || (take_packet && picked_beats == '0)
                         || (issue && reads_left == BEAT_COUNT_BITS'(1));
  assign allocate_tail = (issue && reads_left == BEAT_COUNT_BITS'(1)) ? tail_bytes : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      allocate_pointer <= '0;
      drain_pointer <= '0;
      slot_count <= '0;
    end else begin
      allocate_pointer <= allocate_pointer + 3'(allocate);
      drain_pointer <= drain_pointer + 3'(drain);
      slot_count <= slot_count + 4'(allocate) - 4'(drain);
    end
  end

  // return registers
  // Each bank's beat is registered as it arrives, with no logic in front, so that the wire from the
  // bank's pins ends at one flop. The slots, the read tracking and the latency count all work from here.
  logic [BANKS-1:0]        returned_valid;
  logic [BANKS-1:0][127:0] returned_data;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_return
    logic         data_clk;
    logic         valid;
    logic [127:0] data;

    clock_gate u_data_gate (
      .clk         (clk),
      .enable      (rd_valid[bank]),
      .test_enable (scan_en),
      .gated_clk   (data_clk)
    );

    always_ff @(posedge data_clk) begin
      data <= rd_data[bank];
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid <= 1'b0;
      end else begin
        valid <= rd_valid[bank];
      end
    end

    assign returned_valid[bank] = valid;
    assign returned_data[bank] = data;
  end

  // read return tracking
  // Reads of all banks return in the order they were sent, because every bank answers after the same
  // fixed latency, so one queue of outstanding reads gives each return its slot and its issue cycle.
  logic [3:0]            cycle;
  logic [2:0]            push_pointer;
  logic [2:0]            pop_pointer;
  logic [3:0]            outstanding;
  logic [SLOTS-1:0][1:0] bank_of;
  logic [SLOTS-1:0][2:0] slot_of;
  logic [SLOTS-1:0][3:0] issued_at;
  logic                  returning;
  logic [2:0]            return_slot;
  logic [3:0]            return_latency;
  logic [127:0]          return_data;

  assign returning = returned_valid != '0;
  assign return_slot = slot_of[pop_pointer];
  assign return_latency = cycle - issued_at[pop_pointer];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cycle <= '0;
      push_pointer <= '0;
      pop_pointer <= '0;
      outstanding <= '0;
    end else begin
      cycle <= cycle + 4'd1;
      push_pointer <= push_pointer + 3'(issue);
      pop_pointer <= pop_pointer + 3'(returning);
      outstanding <= outstanding + 4'(issue) - 4'(returning);
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      bank_of[push_pointer] <= read_bank;
      slot_of[push_pointer] <= allocate_pointer;
      // counted from the cycle in which the request register holds the read
      issued_at[push_pointer] <= cycle + 4'd1;
    end
  end

  always_comb begin
    return_data = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      if (returned_valid[bank]) begin
        return_data = return_data | returned_data[bank];
      end
    end
  end

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_latency
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        read_latency_max[bank] <= '0;
      end else if (returned_valid[bank] && return_latency > read_latency_max[bank]) begin
        read_latency_max[bank] <= return_latency;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && reset_seen && returning) begin
      assert ((returned_valid & (returned_valid - BANKS'(1))) == '0)
      else $error("read data from two banks in one cycle");
      assert (outstanding != '0 && returned_valid[bank_of[pop_pointer]])
      else $error("read data from a bank that was not read next");
      assert (return_latency == 4'(READ_LATENCY))
      else $error("bank %0d: read returned after %0d cycles, not %0d", bank_of[pop_pointer], return_latency,
                  READ_LATENCY);
    end
  end

  // return buffer slots
  logic [SLOTS-1:0]        slot_filled;
  logic [SLOTS-1:0]        slot_user;
  logic [SLOTS-1:0]        slot_last;
  logic [SLOTS-1:0][3:0]   slot_tail;
  logic [SLOTS-1:0][127:0] slot_data;

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    logic         header_here;
    logic         return_here;
    logic         data_clk;
    logic [127:0] stored;

    assign header_here = allocate_header && allocate_pointer == 3'(slot);
    assign return_here = returning && return_slot == 3'(slot);

    clock_gate u_data_gate (
      .clk         (clk),
      .enable      (header_here || return_here),
      .test_enable (scan_en),
      .gated_clk   (data_clk)
    );

    always_ff @(posedge data_clk) begin
      stored <= header_here ? record_header : return_data;
    end

    assign slot_data[slot] = stored;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        slot_filled[slot] <= 1'b0;
      end else if (drain && drain_pointer == 3'(slot)) begin
        slot_filled[slot] <= 1'b0;
      end else if (header_here || return_here) begin
        slot_filled[slot] <= 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (allocate && allocate_pointer == 3'(slot)) begin
        slot_user[slot] <= allocate_header;
        slot_last[slot] <= allocate_last;
        slot_tail[slot] <= allocate_tail;
      end
    end
  end

  // output register
  // A return into the slot that drains next goes to the output in the same edge. Without this bypass a
  // read would hold its slot one cycle longer than before the return registers, and eight slots would
  // no longer cover a read every cycle.
  logic         out_valid;
  logic         out_clk;
  logic         bypass;

  assign bypass = returning && return_slot == drain_pointer;
  assign drain = (!out_valid || m_axis_tready) && (slot_filled[drain_pointer] || bypass);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (!out_valid || m_axis_tready) begin
      out_valid <= slot_filled[drain_pointer] || bypass;
    end
  end

  clock_gate u_out_gate (
    .clk         (clk),
    .enable      (drain),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    m_axis_tdata <= bypass ? return_data : slot_data[drain_pointer];
    m_axis_tkeep <= keep_mask(slot_tail[drain_pointer]);
    m_axis_tlast <= slot_last[drain_pointer];
    m_axis_tuser <= slot_user[drain_pointer];
  end

  // The stream drops at the synchronized reset's first edge, one edge before the registers clear.
  assign m_axis_tvalid = out_valid && rst_n;

endmodule
