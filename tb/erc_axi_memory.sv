module erc_axi_memory #(
  parameter int LINES = 65536
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [31:0]  araddr,
  input  logic [7:0]   arlen,
  input  logic [2:0]   arsize,
  input  logic [1:0]   arburst,
  input  logic         arvalid,
  output logic         arready,
  output logic [127:0] rdata,
  output logic [1:0]   rresp,
  output logic         rlast,
  output logic         rvalid,
  input  logic         rready,

  input  logic [31:0]  awaddr,
  input  logic [7:0]   awlen,
  input  logic [2:0]   awsize,
  input  logic [1:0]   awburst,
  input  logic         awvalid,
  output logic         awready,
  input  logic [127:0] wdata,
  input  logic [15:0]  wstrb,
  input  logic         wlast,
  input  logic         wvalid,
  output logic         wready,
  output logic [1:0]   bresp,
  output logic         bvalid,
  input  logic         bready
);

  logic [127:0] lines [0:LINES-1];

  // set by the bench before each test or dump
  logic [31:0] base_address = 0;
  int          size_lines = 0;
  logic [31:0] read_low = 0;
  logic [31:0] read_high = 0;
  logic [31:0] write_low = 0;
  logic [31:0] write_high = 0;
  int          latency_min = 2;
  int          latency_max = 6;
  int          gap_pct = 0;
  int          stall_pct = 0;
  bit          hold_ready = 0;
  bit          hold_read_data = 0;
  bit          rresp_error_on = 0;
  logic [31:0] rresp_error_address = 0;
  bit          bresp_error_on = 0;
  logic [31:0] bresp_error_address = 0;
  bit          first_read_expected = 0;
  logic [31:0] first_read_address = 0;

  // results
  int          mismatches = 0;
  int          read_bursts = 0;
  int          first_reads = 0;
  int          write_bursts = 0;
  int          written_beats = 0;
  int          zero_strobe_beats = 0;
  int          max_outstanding = 0;
  bit          bresp_error_seen = 0;
  logic [31:0] bresp_error_burst = 0;
  bit          bresp_error_given = 0;
  int          bursts_after_error = 0;
  longint      cycle = 0;
  bit          trace = 0;

  initial trace = $test$plusargs("trace_axi");

  logic [31:0] read_address_queue [$];
  int          read_length_queue [$];
  longint      read_ready_queue [$];
  int          read_beat = 0;
  int          gap_left = 0;

  logic [31:0] write_address_queue [$];
  int          write_length_queue [$];
  logic [127:0] write_data_queue [$];
  logic [15:0] write_strobe_queue [$];
  bit          write_last_queue [$];
  int          write_beat = 0;
  bit          write_error_burst = 0;
  logic [1:0]  response_queue [$];
  longint      response_ready_queue [$];

  // inputs sampled in the second half of the cycle
  logic [31:0] sample_araddr;
  logic [7:0]  sample_arlen;
  logic [2:0]  sample_arsize;
  logic [1:0]  sample_arburst;
  logic        sample_arvalid;
  logic        sample_rready;
  logic [31:0] sample_awaddr;
  logic [7:0]  sample_awlen;
  logic [2:0]  sample_awsize;
  logic [1:0]  sample_awburst;
  logic        sample_awvalid;
  logic [127:0] sample_wdata;
  logic [15:0] sample_wstrb;
  logic        sample_wlast;
  logic        sample_wvalid;
  logic        sample_bready;

  logic [31:0] previous_araddr = 0;
  logic [7:0]  previous_arlen = 0;
  bit          ar_waiting = 0;
  logic [31:0] previous_awaddr = 0;
  logic [7:0]  previous_awlen = 0;
  bit          aw_waiting = 0;
  bit          aw_after_error = 0;
  logic [127:0] previous_wdata = 0;
  bit          w_waiting = 0;

  logic         next_arready;
  logic [127:0] next_rdata;
  logic [1:0]   next_rresp;
  logic         next_rlast;
  logic         next_rvalid;
  logic         next_awready;
  logic         next_wready;
  logic [1:0]   next_bresp;
  logic         next_bvalid;

  initial begin
    arready = 0;
    rdata = 0;
    rresp = 0;
    rlast = 0;
    rvalid = 0;
    awready = 0;
    wready = 0;
    bresp = 0;
    bvalid = 0;
    next_arready = 0;
    next_rdata = 0;
    next_rresp = 0;
    next_rlast = 0;
    next_rvalid = 0;
    next_awready = 0;
    next_wready = 0;
    next_bresp = 0;
    next_bvalid = 0;
    for (int i = 0; i < LINES; i++)
      lines[i] = 0;
  end

  function automatic bit mapped(logic [31:0] address);
    return address >= base_address && ((address - base_address) >> 4) < size_lines;
  endfunction

  function automatic int index_of(logic [31:0] address);
    return int'((address - base_address) >> 4);
  endfunction

  function automatic int outstanding();
    return read_address_queue.size();
  endfunction

  function automatic bit chance(int pct);
    return int'($urandom % 100) < pct;
  endfunction

  task automatic complain(string text);
    mismatches++;
    $error("axi: %s", text);
  endtask

  task automatic clear_state();
    read_address_queue.delete();
    read_length_queue.delete();
    read_ready_queue.delete();
    write_address_queue.delete();
    write_length_queue.delete();
    write_data_queue.delete();
    write_strobe_queue.delete();
    write_last_queue.delete();
    response_queue.delete();
    response_ready_queue.delete();
    read_beat = 0;
    write_beat = 0;
    gap_left = 0;
    ar_waiting = 0;
    aw_waiting = 0;
    w_waiting = 0;
  endtask

  task automatic drive_idle();
    arready = 0;
    rvalid = 0;
    rlast = 0;
    rresp = 0;
    awready = 0;
    wready = 0;
    bvalid = 0;
    bresp = 0;
  endtask

  function automatic bit idle();
    return read_address_queue.size() == 0 && write_address_queue.size() == 0
           && write_data_queue.size() == 0 && response_queue.size() == 0 && !rvalid && !bvalid;
  endfunction

  task automatic check_burst(string kind, logic [31:0] address, logic [7:0] length, logic [2:0] size,
                             logic [1:0] burst, logic [31:0] low, logic [31:0] high);
    if (address[3:0] != 0)
      complain($sformatf("%s address %h not 16-byte aligned", kind, address));
    if (size != 3'd4)
      complain($sformatf("%s size %0d at %h, expected 4", kind, size, address));
    if (burst != 2'd1)
      complain($sformatf("%s burst type %0d at %h, expected INCR", kind, burst, address));
    if (length > 8'd15)
      complain($sformatf("%s length %0d at %h over 16 beats", kind, length + 1, address));
    if ({20'd0, address[11:0]} + (32'(length) + 1) * 16 > 32'h1000)
      complain($sformatf("%s burst at %h of %0d beats crosses a 4 KB boundary", kind, address, length + 1));
    if (address < low || address + (32'(length) + 1) * 16 > high)
      complain($sformatf("%s burst at %h of %0d beats outside %h to %h", kind, address, length + 1, low, high));
  endtask

  always @(negedge clk) begin
    sample_araddr = araddr;
    sample_arlen = arlen;
    sample_arsize = arsize;
    sample_arburst = arburst;
    sample_arvalid = arvalid;
    sample_rready = rready;
    sample_awaddr = awaddr;
    sample_awlen = awlen;
    sample_awsize = awsize;
    sample_awburst = awburst;
    sample_awvalid = awvalid;
    sample_wdata = wdata;
    sample_wstrb = wstrb;
    sample_wlast = wlast;
    sample_wvalid = wvalid;
    sample_bready = bready;
  end

  // write bursts and beats, and the read of one watched line, each seen at
  // the falling edge before the rising edge that completes its handshake
  logic [31:0] aw_addresses [$];
  int          aw_lengths [$];
  int          w_handshakes = 0;
  bit          watch_on = 0;
  logic [31:0] watch_address = 0;
  bit          watch_seen = 0;

  always @(negedge clk) begin
    if (rst_n && awvalid && awready) begin
      aw_addresses.push_back(awaddr);
      aw_lengths.push_back(int'(awlen) + 1);
    end
    if (rst_n && wvalid && wready)
      w_handshakes++;
    if (rst_n && watch_on && rvalid && rready && read_address_queue.size() != 0
        && read_address_queue[0] + 32'(read_beat) * 16 == watch_address)
      watch_seen = 1;
  end

  // the interconnect is reset with the fabric domain
  always @(negedge rst_n) begin
    clear_state();
    drive_idle();
  end

  always begin
    @(posedge clk);
    cycle++;
    if (!rst_n) begin
      clear_state();
      next_arready = 0;
      next_rvalid = 0;
      next_rlast = 0;
      next_rresp = 0;
      next_rdata = 0;
      next_awready = 0;
      next_wready = 0;
      next_bvalid = 0;
      next_bresp = 0;
    end else begin

      // valid must hold until accepted
      if (ar_waiting && (!sample_arvalid || sample_araddr != previous_araddr || sample_arlen != previous_arlen))
        complain($sformatf("read address %h changed or dropped before arready", previous_araddr));
      if (aw_waiting && (!sample_awvalid || sample_awaddr != previous_awaddr || sample_awlen != previous_awlen))
        complain($sformatf("write address %h changed or dropped before awready", previous_awaddr));
      if (w_waiting && (!sample_wvalid || sample_wdata != previous_wdata))
        complain("write data changed or dropped before wready");
      if (sample_awvalid && !aw_waiting)
        aw_after_error = bresp_error_given;
      ar_waiting = sample_arvalid && !arready;
      aw_waiting = sample_awvalid && !awready;
      w_waiting = sample_wvalid && !wready;
      previous_araddr = sample_araddr;
      previous_arlen = sample_arlen;
      previous_awaddr = sample_awaddr;
      previous_awlen = sample_awlen;
      previous_wdata = sample_wdata;

      // read address
      if (sample_arvalid && arready) begin
        check_burst("read", sample_araddr, sample_arlen, sample_arsize, sample_arburst, read_low, read_high);
        if (outstanding() >= 4)
          complain($sformatf("read at %h issued with %0d reads outstanding", sample_araddr, outstanding()));
        if (first_read_expected) begin
          if (sample_araddr != first_read_address || sample_arlen != 0)
            complain($sformatf("first read at %h length %0d, expected the header alone at %h",
                               sample_araddr, sample_arlen + 1, first_read_address));
          first_read_expected = 0;
        end
        if (sample_araddr == first_read_address && sample_arlen == 0)
          first_reads++;
        if (trace)
          $display("%0t axi read %h length %0d", $realtime, sample_araddr, sample_arlen + 1);
        read_address_queue.push_back(sample_araddr);
        read_length_queue.push_back(int'(sample_arlen));
        read_ready_queue.push_back(cycle + latency_min + ($urandom % (latency_max - latency_min + 1)));
        read_bursts++;
        if (outstanding() > max_outstanding)
          max_outstanding = outstanding();
      end

      // read data
      if (rvalid && sample_rready) begin
        if (read_beat == read_length_queue[0]) begin
          read_address_queue.pop_front();
          read_length_queue.pop_front();
          read_ready_queue.pop_front();
          read_beat = 0;
        end else begin
          read_beat++;
        end
        gap_left = chance(gap_pct) ? 1 + int'($urandom % 3) : 0;
      end
      if (rvalid && !sample_rready) begin
        next_rvalid = 1;
      end else if (read_address_queue.size() != 0 && read_ready_queue[0] <= cycle && gap_left == 0 && !hold_read_data) begin
        automatic logic [31:0] address = read_address_queue[0] + 32'(read_beat) * 16;
        next_rvalid = 1;
        next_rlast = read_beat == read_length_queue[0];
        if (!mapped(address)) begin
          complain($sformatf("read at %h outside the memory", address));
          next_rdata = 0;
          next_rresp = 2'd3;
        end else begin
          next_rdata = lines[index_of(address)];
          next_rresp = rresp_error_on && address == rresp_error_address ? 2'd2 : 2'd0;
        end
      end else begin
        next_rvalid = 0;
        next_rlast = 0;
        if (gap_left > 0)
          gap_left--;
      end

      // write address and data
      if (sample_awvalid && awready) begin
        check_burst("write", sample_awaddr, sample_awlen, sample_awsize, sample_awburst, write_low, write_high);
        if (aw_after_error)
          bursts_after_error++;
        write_address_queue.push_back(sample_awaddr);
        write_length_queue.push_back(int'(sample_awlen));
        write_bursts++;
      end
      if (sample_wvalid && wready) begin
        write_data_queue.push_back(sample_wdata);
        write_strobe_queue.push_back(sample_wstrb);
        write_last_queue.push_back(sample_wlast);
      end
      while (write_address_queue.size() != 0 && write_data_queue.size() != 0) begin
        automatic logic [31:0] address = write_address_queue[0] + 32'(write_beat) * 16;
        automatic logic [127:0] data = write_data_queue.pop_front();
        automatic logic [15:0] strobe = write_strobe_queue.pop_front();
        automatic bit last = write_last_queue.pop_front();
        automatic bit final_beat = write_beat == write_length_queue[0];
        if (write_beat == 0)
          write_error_burst = bresp_error_on && bresp_error_address >= write_address_queue[0]
                              && bresp_error_address < write_address_queue[0] + 32'(write_length_queue[0] + 1) * 16;
        if (last != final_beat)
          complain($sformatf("wlast %0d on beat %0d of the burst at %h of %0d beats", last, write_beat,
                             write_address_queue[0], write_length_queue[0] + 1));
        if (strobe != 16'hffff && strobe != 16'h0000)
          complain($sformatf("write strobe %h at %h", strobe, address));
        if (strobe == 16'h0000)
          zero_strobe_beats++;
        else
          written_beats++;
        if (!mapped(address))
          complain($sformatf("write at %h outside the memory", address));
        else if (!write_error_burst)
          for (int b = 0; b < 16; b++)
            if (strobe[b])
              lines[index_of(address)][8*b +: 8] = data[8*b +: 8];
        if (final_beat) begin
          if (write_error_burst) begin
            bresp_error_seen = 1;
            bresp_error_burst = write_address_queue[0];
          end
          response_queue.push_back(write_error_burst ? 2'd2 : 2'd0);
          response_ready_queue.push_back(cycle + 1 + ($urandom % 4));
          write_address_queue.pop_front();
          write_length_queue.pop_front();
          write_beat = 0;
        end else begin
          write_beat++;
        end
      end

      // write response
      if (bvalid && sample_bready) begin
        if (bresp != 2'd0)
          bresp_error_given = 1;
        response_queue.pop_front();
        response_ready_queue.pop_front();
        next_bvalid = 0;
      end
      if (bvalid && !sample_bready) begin
        next_bvalid = 1;
      end else if (response_queue.size() != 0 && response_ready_queue[0] <= cycle && !(bvalid && sample_bready)) begin
        next_bvalid = 1;
        next_bresp = response_queue[0];
      end else begin
        next_bvalid = 0;
      end

      next_arready = !hold_ready && !chance(stall_pct);
      next_awready = !hold_ready && !chance(stall_pct);
      next_wready = !hold_ready && !chance(stall_pct);
    end

    // outputs change 1 ns after the edge
    #1;
    if (rst_n) begin
      arready = next_arready;
      rvalid = next_rvalid;
      rlast = next_rlast;
      rresp = next_rresp;
      rdata = next_rdata;
      awready = next_awready;
      wready = next_wready;
      bvalid = next_bvalid;
      bresp = next_bresp;
    end else begin
      clear_state();
      drive_idle();
    end
  end

endmodule
