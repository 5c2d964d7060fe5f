// AXI4 history memory model

`timescale 1ns/1ps

module tnr_tb_axi_memory (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         arvalid,
  output logic         arready,
  input  logic [39:0]  araddr,
  input  logic [7:0]   arlen,
  input  logic [2:0]   arsize,
  input  logic [1:0]   arburst,
  output logic         rvalid,
  input  logic         rready,
  output logic [127:0] rdata,
  output logic [1:0]   rresp,
  output logic         rlast,

  input  logic         awvalid,
  output logic         awready,
  input  logic [39:0]  awaddr,
  input  logic [7:0]   awlen,
  input  logic [2:0]   awsize,
  input  logic [1:0]   awburst,
  input  logic         wvalid,
  output logic         wready,
  input  logic [127:0] wdata,
  input  logic         wlast,
  output logic         bvalid,
  input  logic         bready,
  output logic [1:0]   bresp
);

  localparam logic [39:0] MEMORY_ORIGIN = 40'h10_0000_0000;
  localparam logic [127:0] UNWRITTEN = {4{32'hDEAD_BEEF}};
  localparam logic [127:0] ERROR_DATA = {4{32'h0BAD_0BAD}};
  localparam int MAX_READ_BURSTS = 64;

  // Memory words, indexed by (byte address - MEMORY_ORIGIN) / 16
  logic [127:0] words [longint];
  bit           written [longint];

  // Layout of the buffers
  longint unsigned frame_width = 0;
  longint unsigned frame_height = 0;
  longint unsigned pitch = 0;
  longint unsigned rd_luma_base = 0;
  longint unsigned rd_chroma_base = 0;
  longint unsigned wr_luma_base = 0;
  longint unsigned wr_chroma_base = 0;

  // Timing and faults
  int unsigned read_latency = 1;
  bit          random_delays = 0;
  int unsigned random_state = 32'h1234_5678;
  bit          check_enable = 0;
  logic [31:0] error_addresses [$];
  int          write_error_burst = -1;
  bit          write_errors_all = 0;
  int unsigned response_spread = 0;

  // Planes moved to other addresses: a byte at moved_to + n holds the case's byte at moved_from + n
  longint unsigned moved_from [$];
  longint unsigned moved_to [$];
  longint unsigned moved_bytes [$];

  // Counters
  longint unsigned cycle = 0;
  int unsigned read_bursts = 0;
  int unsigned read_beats = 0;
  int unsigned error_bursts = 0;
  int unsigned write_bursts = 0;
  int unsigned write_beats = 0;
  int unsigned b_responses = 0;
  int unsigned activity = 0;

  // Read queue
  logic [39:0]     read_queue_address [$];
  longint unsigned read_queue_time [$];
  int unsigned     read_beat = 0;

  // Write queues
  logic [39:0]     aw_queue [$];
  logic [127:0]    w_queue [$];
  longint unsigned b_queue_time [$];
  logic [1:0]      b_queue_response [$];
  int unsigned     w_beat = 0;

  // Previous-cycle handshake state for the stability checks
  bit          ar_waiting = 0;
  logic [52:0] ar_held = '0;
  bit          aw_waiting = 0;
  logic [52:0] aw_held = '0;
  bit          w_waiting = 0;
  logic [128:0] w_held = '0;

  initial begin
    arready = 1'b0;
    rvalid = 1'b0;
    rdata = '0;
    rresp = 2'b00;
    rlast = 1'b0;
    awready = 1'b0;
    wready = 1'b0;
    bvalid = 1'b0;
    bresp = 2'b00;
  end

  task automatic fail(input string text);
    $display("BENCH FAIL AXI memory: %s", text);
    $fatal(1);
  endtask

  `include "tb/tnr_tb_random.svh"

  // Draw a handshake ready, low about one cycle in three under random delays
  function automatic logic draw_ready();
    if (!random_delays)
      return 1'b1;
    return (next_random() % 3) != 0;
  endfunction

  function automatic longint word_index(input logic [39:0] address);
    return longint'({24'h0, address} - {24'h0, MEMORY_ORIGIN}) >>> 4;
  endfunction

  // Map an address of a moved plane back to the case's address
  function automatic logic [39:0] case_address(input logic [39:0] address);
    longint unsigned value = 64'(address);
    foreach (moved_to[plane])
      if (value >= moved_to[plane] && value < moved_to[plane] + moved_bytes[plane])
        return 40'(value - moved_to[plane] + moved_from[plane]);
    return address;
  endfunction

  task automatic move_plane(input logic [39:0] from, input logic [39:0] to, input longint unsigned bytes);
    moved_from.push_back(64'(from));
    moved_to.push_back(64'(to));
    moved_bytes.push_back(bytes);
  endtask

  function automatic logic [127:0] read_word(input logic [39:0] address);
    longint index = word_index(case_address(address));
    if (words.exists(index))
      return words[index];
    return UNWRITTEN;
  endfunction

  // Set the buffer layout from the frame registers
  task automatic configure(input int unsigned width, input int unsigned height, input int unsigned row_pitch,
                           input logic [39:0] read_luma, input logic [39:0] read_chroma,
                           input logic [39:0] write_luma, input logic [39:0] write_chroma);
    frame_width = 64'(width);
    frame_height = 64'(height);
    pitch = 64'(row_pitch);
    rd_luma_base = 64'(read_luma);
    rd_chroma_base = 64'(read_chroma);
    wr_luma_base = 64'(write_luma);
    wr_chroma_base = 64'(write_chroma);
  endtask

  task automatic load(input string path);
    $readmemh(path, words);
  endtask

  // Forget what earlier frames wrote, so that a frame must write every word again
  task automatic forget_writes();
    longint index;
    if (written.first(index) != 0) begin
      do begin
        words.delete(index);
      end while (written.next(index) != 0);
    end
    written.delete();
  endtask

  function automatic bit is_error_burst(input logic [39:0] address);
    logic [39:0] original;
    original = case_address(address);
    foreach (error_addresses[index])
      if (error_addresses[index] == original[31:0])
        return 1'b1;
    return 1'b0;
  endfunction

  // Return why a burst lies outside its buffer, or an empty string
  function automatic string region_fault(input logic [39:0] byte_address, input longint unsigned luma_base,
                                         input longint unsigned chroma_base);
    longint unsigned address = 64'(byte_address);
    longint unsigned offset;
    longint unsigned row_bytes = 2 * frame_width;
    if (address >= luma_base && address < luma_base + frame_height * pitch) begin
      offset = (address - luma_base) % pitch;
      if (offset + 64 > row_bytes)
        return $sformatf("luma row %0d bytes %0d..%0d lie beyond the row's %0d bytes",
                         (address - luma_base) / pitch, offset, offset + 63, row_bytes);
      return "";
    end
    if (address >= chroma_base && address < chroma_base + frame_height / 2 * pitch) begin
      offset = (address - chroma_base) % pitch;
      if (offset + 64 > row_bytes)
        return $sformatf("chroma row %0d bytes %0d..%0d lie beyond the row's %0d bytes",
                         (address - chroma_base) / pitch, offset, offset + 63, row_bytes);
      return "";
    end
    return "the address lies outside both buffers";
  endfunction

  // Check one burst's attributes
  task automatic check_burst(input string channel, input logic [39:0] address, input logic [7:0] length,
                             input logic [2:0] size, input logic [1:0] burst, input longint unsigned luma_base,
                             input longint unsigned chroma_base);
    string fault;
    if ($isunknown({address, length, size, burst}))
      fail($sformatf("%s burst with unknown address or attributes (0x%010h len %0d size %0d burst %0d)",
                     channel, address, length, size, burst));
    if (length != 8'd3 || size != 3'd4 || burst != 2'd1)
      fail($sformatf("%s burst at 0x%010h is len %0d size %0d burst %0d, not a 4-beat INCR of 16 bytes",
                     channel, address, length, size, burst));
    if (address[5:0] != 6'd0)
      fail($sformatf("%s burst at 0x%010h is not 64-byte aligned", channel, address));
    if ({1'b0, address[11:0]} + 13'd64 > 13'd4096)
      fail($sformatf("%s burst at 0x%010h crosses a 4 KB boundary", channel, address));
    fault = region_fault(address, luma_base, chroma_base);
    if (fault != "")
      fail($sformatf("%s burst at 0x%010h is outside its buffer: %s", channel, address, fault));
  endtask

  // Serve the read channel
  always @(posedge clk) begin
    logic [39:0] head;
    logic        present;
    cycle <= cycle + 1;
    if (!rst_n) begin
      read_queue_address.delete();
      read_queue_time.delete();
      read_beat = 0;
      ar_waiting = 0;
      arready <= 1'b0;
      rvalid <= 1'b0;
      rlast <= 1'b0;
    end else begin
      // Check the address channel
      if (check_enable && ar_waiting && (arvalid !== 1'b1 || {araddr, arlen, arsize, arburst} !== ar_held))
        fail($sformatf("AR dropped or changed before ARREADY (held 0x%010h, now valid %b addr 0x%010h)",
                       ar_held[52:13], arvalid, araddr));
      if (check_enable && $isunknown(arvalid))
        fail("ARVALID is unknown");
      if (arvalid === 1'b1 && arready) begin
        check_burst("read", araddr, arlen, arsize, arburst, rd_luma_base, rd_chroma_base);
        read_queue_address.push_back(araddr);
        read_queue_time.push_back(cycle + 64'(read_latency) + (random_delays ? 64'(next_random() % 64) : 64'd0));
        if (read_queue_address.size() > MAX_READ_BURSTS)
          fail($sformatf("%0d read bursts outstanding, more than %0d", read_queue_address.size(), MAX_READ_BURSTS));
        read_bursts++;
        activity++;
      end
      ar_waiting = arvalid === 1'b1 && !arready;
      ar_held = {araddr, arlen, arsize, arburst};
      arready <= draw_ready();

      // Retire a data beat
      if (check_enable && $isunknown(rready))
        fail("RREADY is unknown");
      if (rvalid && rready === 1'b1) begin
        read_beats++;
        activity++;
        if (read_beat == 3) begin
          void'(read_queue_address.pop_front());
          void'(read_queue_time.pop_front());
          read_beat = 0;
        end else begin
          read_beat++;
        end
      end

      // Present the next beat in order, or hold the current one
      if (!(rvalid && rready !== 1'b1)) begin
        present = read_queue_address.size() > 0 && cycle >= read_queue_time[0];
        if (present && random_delays && read_beat != 0)
          present = (next_random() % 4) != 0;
        if (present) begin
          head = read_queue_address[0];
          rvalid <= 1'b1;
          rlast <= read_beat == 3;
          if (is_error_burst(head)) begin
            rresp <= 2'b10;
            rdata <= ERROR_DATA;
            if (read_beat == 0)
              error_bursts++;
          end else begin
            rresp <= 2'b00;
            rdata <= read_word(head + 40'(16 * read_beat));
          end
        end else begin
          rvalid <= 1'b0;
          rlast <= 1'b0;
        end
      end
    end
  end

  // Serve the write channels
  always @(posedge clk) begin
    logic [39:0] address;
    logic [127:0] beat;
    longint index;
    int unsigned spread;
    if (!rst_n) begin
      aw_queue.delete();
      w_queue.delete();
      b_queue_time.delete();
      b_queue_response.delete();
      w_beat = 0;
      aw_waiting = 0;
      w_waiting = 0;
      awready <= 1'b0;
      wready <= 1'b0;
      bvalid <= 1'b0;
    end else begin
      // Check held payloads
      if (check_enable && aw_waiting && (awvalid !== 1'b1 || {awaddr, awlen, awsize, awburst} !== aw_held))
        fail($sformatf("AW dropped or changed before AWREADY (held 0x%010h, now valid %b addr 0x%010h)",
                       aw_held[52:13], awvalid, awaddr));
      if (check_enable && w_waiting && (wvalid !== 1'b1 || {wdata, wlast} !== w_held))
        fail($sformatf("W dropped or changed before WREADY (held %032h last %b, now valid %b data %032h)",
                       w_held[128:1], w_held[0], wvalid, wdata));
      if (check_enable && ($isunknown(awvalid) || $isunknown(wvalid) || $isunknown(bready)))
        fail("AWVALID, WVALID or BREADY is unknown");

      // Take an address
      if (awvalid === 1'b1 && awready) begin
        check_burst("write", awaddr, awlen, awsize, awburst, wr_luma_base, wr_chroma_base);
        aw_queue.push_back(awaddr);
        activity++;
      end
      aw_waiting = awvalid === 1'b1 && !awready;
      aw_held = {awaddr, awlen, awsize, awburst};
      awready <= draw_ready();

      // Take a data beat
      if (wvalid === 1'b1 && wready) begin
        if (wlast !== (w_beat == 3))
          fail($sformatf("WLAST is %b on beat %0d of a write burst", wlast, w_beat));
        w_queue.push_back(wdata);
        w_beat = (w_beat + 1) % 4;
        write_beats++;
        activity++;
      end
      w_waiting = wvalid === 1'b1 && !wready;
      w_held = {wdata, wlast};
      wready <= draw_ready();

      // Pair an address with its four beats
      while (aw_queue.size() > 0 && w_queue.size() >= 4) begin
        address = aw_queue.pop_front();
        for (int unsigned offset = 0; offset < 4; offset++) begin
          beat = w_queue.pop_front();
          index = word_index(case_address(address + 40'(16 * offset)));
          words[index] = beat;
          written[index] = 1'b1;
        end
        b_queue_response.push_back((int'(write_bursts) == write_error_burst || write_errors_all) ? 2'b10 : 2'b00);
        write_bursts++;
        spread = response_spread != 0 ? next_random() % (response_spread + 1) : 0;
        b_queue_time.push_back(cycle + 2 + (random_delays ? 64'(next_random() % 32) : 64'd0) + 64'(spread));
      end

      // Answer in order
      if (bvalid && bready === 1'b1) begin
        void'(b_queue_time.pop_front());
        void'(b_queue_response.pop_front());
        b_responses++;
        activity++;
      end
      if (!(bvalid && bready !== 1'b1)) begin
        if (b_queue_time.size() > 0 && cycle >= b_queue_time[0] && (!random_delays || next_random() % 2 == 0)) begin
          bvalid <= 1'b1;
          bresp <= b_queue_response[0];
        end else begin
          bvalid <= 1'b0;
        end
      end
    end
  end

  // Report writes that are still unpaired or unanswered
  function automatic string pending_writes();
    if (aw_queue.size() == 0 && w_queue.size() == 0 && w_beat == 0 && b_queue_time.size() == 0)
      return "";
    return $sformatf("%0d addresses without data, %0d data beats without an address, %0d responses not taken",
                     aw_queue.size(), w_queue.size(), b_queue_time.size());
  endfunction

  function automatic int unsigned pending_reads();
    return read_queue_address.size();
  endfunction

endmodule
