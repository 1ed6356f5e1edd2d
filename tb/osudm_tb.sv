module osudm_tb;

  import osudm_bench_pkg::*;

  localparam longint WATCHDOG_CYCLES = 400000;
  localparam int HOST_TIMEOUT = 3000;

  // a partition carries out a transfer within this many cycles of its acceptance
  localparam int CUT_WINDOW = 48;

  // clock

  real period_ns;
  logic clk_core;

  initial begin
    period_ns = 0.8888;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk_core = 0;
    forever #(period_ns / 2.0) clk_core = ~clk_core;
  end

  initial begin
    #(period_ns * WATCHDOG_CYCLES * 1.1);
    fail("watchdog: the run did not end");
  end

  // design ports

  logic rst_core_n;
  logic rst_ctrl_n;
  logic [7:0] rx_valid;
  logic [7:0] rx_sof;
  logic [15:0] rx_row;
  logic [95:0] rx_col;
  logic [1535:0] rx_data;
  logic [7:0] tx_valid;
  logic [7:0] tx_sop;
  logic [7:0] tx_eop;
  logic [39:0] tx_bytes;
  logic [127:0] tx_conn;
  logic [15:0] tx_error;
  logic [1535:0] tx_data;
  logic axi_awvalid;
  logic axi_awready;
  logic [17:0] axi_awaddr;
  logic axi_wvalid;
  logic axi_wready;
  logic [31:0] axi_wdata;
  logic [3:0] axi_wstrb;
  logic axi_bvalid;
  logic axi_bready;
  logic [1:0] axi_bresp;
  logic axi_arvalid;
  logic axi_arready;
  logic [17:0] axi_araddr;
  logic axi_rvalid;
  logic axi_rready;
  logic [31:0] axi_rdata;
  logic [1:0] axi_rresp;
  logic irq;
  logic ctrl_phase;
  logic scan_en;
  logic test_mode;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  osudm_top dut (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .rst_ctrl_n(rst_ctrl_n),
    .rx_valid(rx_valid),
    .rx_sof(rx_sof),
    .rx_row(rx_row),
    .rx_col(rx_col),
    .rx_data(rx_data),
    .tx_valid(tx_valid),
    .tx_sop(tx_sop),
    .tx_eop(tx_eop),
    .tx_bytes(tx_bytes),
    .tx_conn(tx_conn),
    .tx_error(tx_error),
    .tx_data(tx_data),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_awaddr(axi_awaddr),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_bresp(axi_bresp),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_araddr(axi_araddr),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .irq(irq),
    .ctrl_phase(ctrl_phase),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // bench state

  partition_model model[PARTITIONS];
  stream_source source[PARTITIONS];

  host_op pending[$];
  host_op active_write;
  host_op active_read;
  host_op deferred[$];
  int next_id;
  bit update_due;
  longint edge_count;
  int host_max_wait;

  logic previous_phase;
  longint phase_slip_until;
  bit phase_slip_used;
  longint phase_check_from;

  bit core_reset_low;
  longint core_assert_cycle;
  longint core_release_cycle;
  bit ctrl_reset_low;
  longint ctrl_assert_cycle;
  longint ctrl_release_cycle;

  longint clear_first[16];
  longint clear_last[16];
  logic [15:0] enable_old;
  logic [15:0] enable_new;
  longint enable_settle;
  longint irq_check_from;

  int checks_done;

  // cycle loop at the falling edge: outputs of this cycle, the master, then the inputs; the run goes on after it

  event cycle_done;
  bit running;

  initial
    running = 0;

  always @(negedge clk_core) begin
    if (running) begin
      now = now + 1;
      if (now > WATCHDOG_CYCLES)
        fail("watchdog: too many cycles");
      observe();
      host_step();
      feed();
      for (int index = 0; index < PARTITIONS; index++)
        model[index].step(now);
      run_deferred();
      check_irq();
    end
    ->cycle_done;
  end

  task automatic tick();
    @(cycle_done);
  endtask

  // every output is registered on a rising edge, so none may change at a falling edge
  logic [1786:0] outputs_early;

  function logic [1786:0] output_bits();
    return {tx_valid, tx_sop, tx_eop, tx_bytes, tx_conn, tx_error, tx_data, axi_awready, axi_wready, axi_bvalid, axi_bresp,
            axi_arready, axi_rvalid, axi_rdata, axi_rresp, irq, ctrl_phase};
  endfunction

  always @(posedge clk_core) begin
    #(period_ns / 4.0);
    outputs_early = output_bits();
  end

  always @(negedge clk_core) begin
    #(period_ns / 4.0);
    if (running && now > 20 && output_bits() !== outputs_early)
      fail($sformatf("an output changed at a falling edge of clk_core (bits %h)", output_bits() ^ outputs_early));
  end

  task automatic ticks(int count);
    repeat (count) tick();
  endtask

  function void feed();
    for (int index = 0; index < PARTITIONS; index++) begin
      logic valid;
      logic sof;
      logic [1:0] row;
      logic [11:0] col;
      logic [191:0] data;
      source[index].next(valid, sof, row, col, data);
      rx_valid[index] = valid;
      rx_sof[index] = sof;
      rx_row[2 * index +: 2] = row;
      rx_col[12 * index +: 12] = col;
      rx_data[192 * index +: 192] = data;
      model[index].input_word(now, valid, sof, row, col, data);
    end
  endfunction

  function void observe();
    for (int index = 0; index < PARTITIONS; index++) begin
      logic valid;
      valid = tx_valid[index];
      if (now < model[index].check_outputs_from)
        continue;
      if (valid === 1'b1)
        model[index].output_word(now, tx_sop[index], tx_eop[index], tx_bytes[5 * index +: 5], tx_conn[16 * index +: 16],
                                 tx_error[2 * index +: 2], tx_data[192 * index +: 192]);
      else if (valid !== 1'b0)
        fail($sformatf("partition %0d: tx_valid is %b", index, valid));
      else if (tx_sop[index] !== 0 || tx_eop[index] !== 0 || tx_bytes[5 * index +: 5] !== 0 || tx_conn[16 * index +: 16] !== 0
               || tx_error[2 * index +: 2] !== 0 || tx_data[192 * index +: 192] !== 0)
        fail($sformatf("partition %0d: tx outputs not zero while tx_valid is low", index));
    end

    // the divider phase alternates, except once where both resets fix it
    if (now >= phase_check_from) begin
      if (ctrl_phase !== 1'b0 && ctrl_phase !== 1'b1)
        fail($sformatf("ctrl_phase is %b", ctrl_phase));
      if (ctrl_phase === previous_phase) begin
        if (ctrl_phase === 1'b0 && now <= phase_slip_until && !phase_slip_used)
          phase_slip_used = 1;
        else
          fail($sformatf("ctrl_phase is %b in two cycles in a row", ctrl_phase));
      end
    end
    previous_phase = ctrl_phase;

    // no ready or response while the control reset is asserted
    if (ctrl_reset_low && now >= ctrl_assert_cycle + 6)
      if (axi_awready !== 0 || axi_wready !== 0 || axi_arready !== 0 || axi_bvalid !== 0 || axi_rvalid !== 0)
        fail("an AXI4-Lite ready or valid is high while rst_ctrl_n is asserted");
    if (!ctrl_reset_low && now >= ctrl_release_cycle + 12)
      if ($isunknown({axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid}))
        fail("an AXI4-Lite ready or valid is unknown");
  endfunction

  // AXI4-Lite master on the control clock that ctrl_phase shows

  function host_op new_op(bit write, logic [17:0] address, logic [31:0] data, logic [3:0] strobe);
    host_op op;
    op = new();
    op.id = next_id++;
    op.write = write;
    op.address = address;
    op.data = data;
    op.strobe = strobe;
    op.with_next = 0;
    op.ready_stall = 0;
    op.offer_in_reset = 0;
    op.offered = 0;
    op.accepted = 0;
    op.responded = 0;
    op.done = 0;
    op.cut = 0;
    op.core_cut = 0;
    op.checked = 0;
    op.partition = address[17] ? int'(address[16:14]) : -1;
    op.word = address[17] ? int'(address[13:2]) : int'(address[16:2]);
    op.table_event = null;
    op.held_ref = null;
    op.held_any = 0;
    op.core_reset_first = FOREVER;
    pending.push_back(op);
    return op;
  endfunction

  function host_op host_write(logic [17:0] address, logic [31:0] data, logic [3:0] strobe = 4'hF);
    return new_op(1, address, data, strobe);
  endfunction

  function host_op host_read(logic [17:0] address);
    return new_op(0, address, 0, 4'hF);
  endfunction

  function logic [17:0] part_address(int partition, int word);
    return 18'h20000 + 18'(partition) * 18'h4000 + 18'(word) * 4;
  endfunction

  function bit host_idle();
    return pending.size() == 0 && active_write == null && active_read == null;
  endfunction

  task automatic wait_op(host_op op);
    while (!op.done && !op.cut)
      tick();
  endtask

  task automatic wait_host();
    while (!host_idle())
      tick();
  endtask

  function void drive_idle();
    axi_awvalid = 0;
    axi_wvalid = 0;
    axi_arvalid = 0;
    axi_awaddr = 0;
    axi_wdata = 0;
    axi_wstrb = 0;
    axi_araddr = 0;
    axi_bready = 0;
    axi_rready = 0;
  endfunction

  function void host_step();
    if (update_due) begin
      update_due = 0;
      update_master();
    end
    if (ctrl_phase === 1'b1) begin
      edge_count++;
      sample_edge();
      update_due = 1;
    end
  endfunction

  function bit ready_now(host_op op);
    if (op == null || !op.responded)
      return 1;
    return (edge_count - op.response_edge) >= op.ready_stall;
  endfunction

  // the noise has its own generator, so that it leaves the random draws of the stream sources unchanged
  logic [31:0] noise;

  function logic [31:0] next_noise(logic [31:0] value);
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    return value ^ (value << 5);
  endfunction

  function void update_master();
    if (active_write == null && active_read == null && pending.size() > 0
        && (!ctrl_reset_low || pending[0].offer_in_reset)) begin
      host_op first;
      first = pending.pop_front();
      if (first.write)
        active_write = first;
      else
        active_read = first;
      first.offered = 1;
      first.offer_cycle = now;
      if (first.with_next && pending.size() > 0) begin
        host_op second;
        second = pending.pop_front();
        second.offered = 1;
        second.offer_cycle = now;
        if (second.write)
          active_write = second;
        else
          active_read = second;
      end
    end
    axi_awvalid = active_write != null && !active_write.accepted;
    axi_wvalid = axi_awvalid;
    axi_arvalid = active_read != null && !active_read.accepted;

    // noise on the lines whose valid is low
    noise = next_noise(noise);
    axi_awaddr = axi_awvalid ? active_write.address : noise[17:0];
    axi_wdata = axi_awvalid ? active_write.data : {noise[15:0], noise[31:16]};
    axi_wstrb = axi_awvalid ? active_write.strobe : noise[21:18];
    axi_araddr = axi_arvalid ? active_read.address : noise[31:14];
    axi_bready = active_write != null && active_write.responded && ready_now(active_write);
    axi_rready = active_read != null && active_read.responded && ready_now(active_read);
    if (ctrl_reset_low && !(active_write != null && active_write.offer_in_reset)
        && !(active_read != null && active_read.offer_in_reset))
      drive_idle();
  endfunction

  function bit core_reset_refuses();
    return (core_reset_low && now >= core_assert_cycle + 4);
  endfunction

  function void accept(host_op op);
    if (active_write != null && active_write != op && active_write.accepted && !active_write.done)
      fail($sformatf("%s accepted while a write is outstanding", op.show()));
    if (active_read != null && active_read != op && active_read.accepted && !active_read.done)
      fail($sformatf("%s accepted while a read is outstanding", op.show()));
    if (op.partition >= 0 && core_reset_refuses())
      fail($sformatf("%s accepted while rst_core_n is asserted", op.show()));
    op.accepted = 1;
    op.accept_cycle = now + 1;
    op.core_reset_first = core_reset_low ? core_assert_cycle : FOREVER;
    op_accepted(op);
  endfunction

  function void sample_edge();
    bit write_address;
    bit write_data;
    bit read_address;
    bit write_response;
    bit read_response;
    write_address = axi_awvalid && axi_awready === 1'b1;
    write_data = axi_wvalid && axi_wready === 1'b1;
    read_address = axi_arvalid && axi_arready === 1'b1;
    write_response = axi_bvalid === 1'b1 && axi_bready;
    read_response = axi_rvalid === 1'b1 && axi_rready;
    if (ctrl_reset_low)
      return;

    // responses
    if (axi_bvalid === 1'b1) begin
      if (active_write == null || !active_write.accepted)
        fail("bvalid without an outstanding write");
      else if (!active_write.responded) begin
        active_write.responded = 1;
        active_write.response_edge = edge_count;
        active_write.response_cycle = now;
        active_write.response = axi_bresp;
      end else if (axi_bresp !== active_write.response)
        fail("bresp changed while bvalid waited for bready");
    end
    if (axi_rvalid === 1'b1) begin
      if (active_read == null || !active_read.accepted)
        fail("rvalid without an outstanding read");
      else if (!active_read.responded) begin
        active_read.responded = 1;
        active_read.response_edge = edge_count;
        active_read.response_cycle = now;
        active_read.response = axi_rresp;
        active_read.read_data = axi_rdata;
      end else if (axi_rresp !== active_read.response || axi_rdata !== active_read.read_data)
        fail("rresp or rdata changed while rvalid waited for rready");
    end
    if (write_response) begin
      active_write.done = 1;
      complete(active_write);
      active_write = null;
    end
    if (read_response) begin
      active_read.done = 1;
      complete(active_read);
      active_read = null;
    end

    // acceptance
    if (write_address != write_data)
      fail($sformatf("write address and data taken in different cycles (awready %b wready %b)", axi_awready, axi_wready));
    if (write_address)
      accept(active_write);
    if (read_address) begin
      if (active_write != null && !active_write.done)
        fail("a read was taken ahead of a write offered with it");
      accept(active_read);
    end

    // time-outs
    if (active_write != null && now - active_write.offer_cycle > HOST_TIMEOUT)
      fail($sformatf("%s got no response", active_write.show()));
    if (active_read != null && now - active_read.offer_cycle > HOST_TIMEOUT)
      fail($sformatf("%s got no response", active_read.show()));
  endfunction

  // expected outcomes of host transfers

  function bit table_word(int word, output int kind, output int label);
    kind = -1;
    label = 0;
    if (word >= CONFIG_BASE && word < CONFIG_BASE + CONNECTIONS) begin
      label = word - CONFIG_BASE;
      kind = 0;
    end else if (word >= STATE_BASE && word < STATE_BASE + 2 * CONNECTIONS) begin
      label = (word - STATE_BASE) >> 1;
      kind = 1 + (word & 1);
    end else if (word >= COUNT_BASE) begin
      label = (word - COUNT_BASE) >> 1;
      kind = 3 + (word & 1);
    end
    return kind >= 0;
  endfunction

  function bit mapped_word(int word);
    return word <= TAG_ERRORS || word >= CONFIG_BASE && word < CONFIG_BASE + CONNECTIONS || word >= STATE_BASE;
  endfunction

  function void op_accepted(host_op op);
    int kind;
    int label;
    partition_model part;
    if (op.partition < 0) begin
      if (op.write && op.strobe == 4'hF && op.word == 'h4 / 4)
        for (int bit_index = 0; bit_index < 16; bit_index++)
          if (op.data[bit_index]) begin
            clear_first[bit_index] = op.accept_cycle;
            clear_last[bit_index] = FOREVER;
          end
      if (op.write && op.strobe == 4'hF && op.word == 'h8 / 4) begin
        enable_old = enable_settle <= now ? enable_new : (enable_old | enable_new);
        enable_new = op.data[15:0];
        enable_settle = FOREVER;
      end
      return;
    end
    part = model[op.partition];
    if (op.write && op.strobe != 4'hF)
      return;
    if (!op.write && op.word == TAG_ERRORS) begin
      part.tag_read_first = op.accept_cycle;
      part.tag_read_last = FOREVER;
      part.alarm1_line.set(op.accept_cycle, UNKNOWN);
    end
    if (!op.write && op.word >= STATE_BASE && op.word[0]) begin
      op.held_ref = part.held_source;
      op.held_any = !part.held_known;
      op.held_value = part.held_values.size() == 1 ? part.held_values[0] : -2;
      return;
    end
    if (!table_word(op.word, kind, label))
      return;
    case (kind)
      0: op.table_event = part.host_event(op.write ? EVENT_CONFIG_WRITE : EVENT_CONFIG_READ, label, op.accept_cycle, op.data);
      1: op.table_event = part.host_event(op.write ? EVENT_STATE_WRITE : EVENT_STATE_READ, label, op.accept_cycle, op.data);
      3: if (!op.write)
        op.table_event = part.host_event(EVENT_COUNT_READ, label, op.accept_cycle, 0);
      default: ;
    endcase
    if (!op.write && (kind == 1 || kind == 3)) begin
      part.held_source = op.table_event;
      part.held_known = 1;
    end
  endfunction

  function void complete(host_op op);
    longint first;
    longint last;
    bit slverr;
    first = op.accept_cycle;
    last = op.response_cycle;
    if (op.response !== OKAY && op.response !== SLVERR)
      fail($sformatf("%s: response %b", op.show(), op.response));
    slverr = op.response === SLVERR;
    if (!op.write && slverr && op.read_data !== 0)
      fail($sformatf("%s: SLVERR with read data %08h", op.show(), op.read_data));
    if (op.write && op.strobe != 4'hF) begin
      if (!slverr)
        fail($sformatf("%s: a write with strobe %h must end with SLVERR", op.show(), op.strobe));
      return;
    end

    // a core reset during a partition transfer
    if (op.partition >= 0 && op.core_reset_first != FOREVER && op.core_reset_first >= first - 2) begin
      if (last >= op.core_reset_first + 12 && !slverr)
        fail($sformatf("%s: cut by a core reset in cycle %0d but ended with OKAY in cycle %0d", op.show(),
                       op.core_reset_first, last));
      if (op.table_event != null) begin
        op.table_event.optional = 1;
        op.table_event.closed = 1;
        op.table_event.last = last;
      end
      return;
    end

    if (op.partition < 0) begin
      top_response(op, first, last, slverr);
      return;
    end
    partition_response(op, first, last, slverr);
  endfunction

  function void expect_response(host_op op, bit slverr, bit should);
    if (slverr != should)
      fail($sformatf("%s: response %s, expected %s", op.show(), slverr ? "SLVERR" : "OKAY", should ? "SLVERR" : "OKAY"));
  endfunction

  function void top_response(host_op op, longint first, longint last, bit slverr);
    int word;
    word = op.word * 4;
    if (word > 'hC) begin
      expect_response(op, slverr, 1);
      return;
    end
    expect_response(op, slverr, 0);
    if (op.write) begin
      if (word == 'h4)
        for (int bit_index = 0; bit_index < 16; bit_index++)
          if (op.data[bit_index]) begin
            clear_first[bit_index] = first;
            clear_last[bit_index] = last;
          end
      if (word == 'h8)
        enable_settle = last + 4;
      return;
    end
    case (word)
      'h0: if (op.read_data !== ID_VALUE)
        fail($sformatf("ID reads %08h", op.read_data));
      'h8: if (op.read_data !== {16'h0, enable_new})
        fail($sformatf("IRQ_ENABLE reads %08h, expected %04h", op.read_data, enable_new));
      default: deferred.push_back(op);
    endcase
  endfunction

  function void partition_response(host_op op, longint first, longint last, bit slverr);
    partition_model part;
    part = model[op.partition];
    if (!mapped_word(op.word)) begin
      expect_response(op, slverr, 1);
      return;
    end
    expect_response(op, slverr, 0);
    if (!part.ready_line.may_be(last, last, 1))
      fail($sformatf("%s: response in cycle %0d, before the table clear ended", op.show(), last));
    if (op.table_event != null) begin
      op.table_event.closed = 1;
      op.table_event.last = last;
      if (!op.write) begin
        op.table_event.value = op.read_data;
        op.table_event.observed = 1;
      end
    end
    if (op.write)
      return;
    if (op.word == TAG_ERRORS)
      part.tag_read_last = last;
    if (op.word == STATUS) begin
      check_status(op, first, last);
      return;
    end
    if (op.word <= TAG_ERRORS || op.word >= STATE_BASE && op.word[0])
      deferred.push_back(op);
  endfunction

  function void check_status(host_op op, longint first, longint last);
    partition_model part;
    int value;
    part = model[op.partition];
    value = int'(op.read_data & 32'hFFFB);
    if (op.read_data[31:16] !== 0 || op.read_data[7:3] !== 0)
      fail($sformatf("%s: STATUS reads %08h, with reserved bits set", op.show(), op.read_data));
    if (!part.status_line.may_be(first - STATUS_DELAY, last, value))
      fail($sformatf("%s: STATUS reads %08h, but the state was %08h in cycle %0d", op.show(), op.read_data,
                     part.status_line.at(last), last));
    if (!part.ready_line.may_be(first - STATUS_DELAY, last, op.read_data[2]))
      fail($sformatf("%s: STATUS ready bit is %b", op.show(), op.read_data[2]));
  endfunction

  // checks that wait until the model knows every event that a read could count

  function void run_deferred();
    while (deferred.size() > 0) begin
      if (!deferred_check(deferred[0]))
        return;
      void'(deferred.pop_front());
      checks_done++;
    end
  endfunction

  function bit deferred_check(host_op op);
    longint first;
    longint last;
    first = op.accept_cycle;
    last = op.response_cycle;
    if (op.partition < 0) begin
      if (now <= last + 2)
        return 0;
      if (!op.checked)
        check_interrupt_read(op, first, last);
      return 1;
    end
    begin
      partition_model part;
      event_counter counter;
      part = model[op.partition];
      if (op.word > TAG_ERRORS) begin
        longint allowed[$];
        if (op.held_any)
          return 1;
        if (op.held_ref != null) begin
          if (!op.held_ref.processed)
            return 0;
          allowed = op.held_ref.held_values;
        end else
          allowed.push_back(op.held_value);
        foreach (allowed[index])
          if (allowed[index] == -2 || allowed[index] == longint'(op.read_data))
            return 1;
        fail($sformatf("%s: held word reads %08h, expected %0d value(s) starting %0d", op.show(), op.read_data,
                       allowed.size(), allowed.size() > 0 ? allowed[0] : -1));
        return 1;
      end
      if (!part.settled(last))
        return 0;
      case (op.word)
        CRC_ERRORS: counter = part.crc_errors;
        DROPPED: counter = part.dropped;
        SYNC_LOSSES: counter = part.sync_losses;
        default: counter = part.tag_errors;
      endcase
      void'(counter.take(longint'(op.read_data), first, last, part.where));
      if (op.word == TAG_ERRORS) begin
        bit still;
        still = 0;
        foreach (counter.times[index])
          if (counter.times[index] <= last)
            still = 1;
        part.alarm1_line.rewrite(first, last, still);
      end
    end
    return 1;
  endfunction

  // interrupts and alarms

  function level_timeline alarm_line(int bit_index);
    return bit_index < 8 ? model[bit_index].alarm0_line : model[bit_index - 8].alarm1_line;
  endfunction

  function bit status_possible(int bit_index, longint last);
    if (last <= clear_last[bit_index] + 6)
      return 1;
    return alarm_line(bit_index).may_be(clear_first[bit_index] - ALARM_DELAY, last, 1);
  endfunction

  function bit status_definite(int bit_index, longint at);
    level_timeline line;
    line = alarm_line(bit_index);
    if (line.always_is(clear_first[bit_index] - ALARM_DELAY, clear_last[bit_index], 1))
      return 1;
    return line.holds_for(clear_last[bit_index] + 2, at, ALARM_DELAY, 1);
  endfunction

  function void check_interrupt_read(host_op op, longint first, longint last);
    if (op.read_data[31:16] !== 0)
      fail($sformatf("%s reads %08h, with bits 31:16 set", op.show(), op.read_data));
    for (int bit_index = 0; bit_index < 16; bit_index++) begin
      logic value;
      value = op.read_data[bit_index];
      if (op.word == 1) begin
        if (value && !status_possible(bit_index, last))
          fail($sformatf("IRQ_STATUS bit %0d reads 1, but its alarm was not high since its clear", bit_index));
        if (!value && status_definite(bit_index, first))
          fail($sformatf("IRQ_STATUS bit %0d reads 0, but its alarm was high after its clear", bit_index));
      end else if (first - ALARM_DELAY > ctrl_release_cycle + 32 && !alarm_line(bit_index).may_be(first - ALARM_DELAY, last, value))
        fail($sformatf("ALARM bit %0d reads %b", bit_index, value));
    end
  endfunction

  function void check_irq();
    bit must_set;
    bit may_set;
    int must_bit;
    if (now < irq_check_from)
      return;
    if (ctrl_reset_low) begin
      if (now >= ctrl_assert_cycle + 8 && irq !== 1'b0)
        fail("irq is high while rst_ctrl_n is asserted");
      return;
    end
    if (now < ctrl_release_cycle + 8)
      return;
    must_set = 0;
    may_set = 0;
    for (int bit_index = 0; bit_index < 16; bit_index++) begin
      bit enabled_surely;
      bit enabled_maybe;
      enabled_surely = now >= enable_settle ? enable_new[bit_index] : enable_old[bit_index] & enable_new[bit_index];
      enabled_maybe = now >= enable_settle + 8 ? enable_new[bit_index] : enable_old[bit_index] | enable_new[bit_index];
      if (enabled_surely && status_definite(bit_index, now - 8) && !must_set) begin
        must_set = 1;
        must_bit = bit_index;
      end
      if (enabled_maybe && status_possible(bit_index, now))
        may_set = 1;
    end
    if (irq !== 1'b0 && irq !== 1'b1)
      fail($sformatf("irq is %b", irq));
    if (must_set && irq !== 1'b1)
      fail($sformatf("irq is %b, but IRQ_STATUS bit %0d is enabled and set (alarm high since cycle %0d, cleared in cycles %0d to %0d)", irq,
                     must_bit, alarm_line(must_bit).times[alarm_line(must_bit).times.size() - 1], clear_first[must_bit],
                     clear_last[must_bit]));
    if (!may_set && irq !== 1'b0)
      fail("irq is high, but no enabled IRQ_STATUS bit can be set");
  endfunction

  // resets at the top pins

  function void assert_core_reset();
    rst_core_n = 0;
    core_reset_low = 1;
    core_assert_cycle = now;
    for (int index = 0; index < PARTITIONS; index++)
      model[index].reset_asserted(now);
    if (active_write != null && active_write.accepted && active_write.partition >= 0 && !active_write.responded)
      active_write.core_reset_first = now;
    if (active_read != null && active_read.accepted && active_read.partition >= 0 && !active_read.responded)
      active_read.core_reset_first = now;
    if (ctrl_reset_low)
      both_asserted();
  endfunction

  function void release_core_reset();
    rst_core_n = 1;
    core_reset_low = 0;
    core_release_cycle = now;
    for (int index = 0; index < PARTITIONS; index++)
      model[index].reset_released(now);
  endfunction

  function void cut_op(host_op op);
    if (op == null)
      return;
    op.cut = 1;
    if (op.partition < 0 || !op.accepted)
      return;
    if (op.table_event != null && !op.table_event.closed) begin
      op.table_event.optional = 1;
      op.table_event.closed = 1;
      op.table_event.last = op.accept_cycle + CUT_WINDOW > now ? op.accept_cycle + CUT_WINDOW : now;
    end
    if (!op.write && op.word >= CRC_ERRORS && op.word <= TAG_ERRORS) begin
      partition_model part;
      part = model[op.partition];
      case (op.word)
        CRC_ERRORS: part.crc_errors.cut(op.accept_cycle, op.accept_cycle + CUT_WINDOW);
        DROPPED: part.dropped.cut(op.accept_cycle, op.accept_cycle + CUT_WINDOW);
        SYNC_LOSSES: part.sync_losses.cut(op.accept_cycle, op.accept_cycle + CUT_WINDOW);
        default: begin
          part.tag_errors.cut(op.accept_cycle, op.accept_cycle + CUT_WINDOW);
          part.tag_read_last = op.accept_cycle + CUT_WINDOW;
          part.alarm1_line.set(op.accept_cycle, UNKNOWN);
        end
      endcase
    end
    if (!op.write && op.word >= STATE_BASE && !op.word[0]) begin
      model[op.partition].held_known = 0;
      model[op.partition].held_source = null;
    end
  endfunction

  function void assert_ctrl_reset();
    rst_ctrl_n = 0;
    ctrl_reset_low = 1;
    ctrl_assert_cycle = now;
    cut_op(active_write);
    cut_op(active_read);
    active_write = null;
    active_read = null;
    foreach (deferred[index])
      if (deferred[index].partition < 0)
        deferred[index].checked = 1;
    for (int index = 0; index < PARTITIONS; index++)
      model[index].alarm1_line.set(now, UNKNOWN);
    for (int bit_index = 0; bit_index < 16; bit_index++) begin
      clear_first[bit_index] = now;
      clear_last[bit_index] = FOREVER;
    end
    enable_old = enable_settle <= now ? enable_new : (enable_old | enable_new);
    enable_new = 0;
    enable_settle = now + 8;
    if (core_reset_low)
      both_asserted();
  endfunction

  function void release_ctrl_reset();
    rst_ctrl_n = 1;
    ctrl_reset_low = 0;
    ctrl_release_cycle = now;
    for (int bit_index = 0; bit_index < 16; bit_index++)
      clear_last[bit_index] = now + 8;
    update_due = 1;
  endfunction

  function void both_asserted();
    phase_slip_until = now + 12;
    phase_slip_used = 0;
  endfunction

  // a control reset must be sampled low by ctrl_length clk_ctrl edges and also last 2 * ctrl_length core cycles,
  // because the divider stretches one control period where both resets fix its phase
  task automatic hold_resets(int core_length, int ctrl_length);
    int cycles;
    int edges;
    cycles = 0;
    edges = 0;
    while (core_reset_low || ctrl_reset_low) begin
      if (ctrl_phase === 1'b1)
        edges++;
      cycles++;
      tick();
      if (core_reset_low && cycles >= core_length)
        release_core_reset();
      if (ctrl_reset_low && cycles >= 2 * ctrl_length && edges >= ctrl_length)
        release_ctrl_reset();
    end
  endtask

  task automatic core_reset_pulse(int length = CORE_RESET_MIN);
    assert_core_reset();
    hold_resets(length, 0);
  endtask

  task automatic ctrl_reset_pulse(int length = CTRL_RESET_MIN);
    assert_ctrl_reset();
    hold_resets(0, length);
  endtask

  // common steps of the runs

  task automatic start_up();
    for (int index = 0; index < PARTITIONS; index++) begin
      model[index] = new(index);
      source[index] = new(index);
    end
    now = -1;
    next_id = 0;
    noise = 32'h2545_F491;
    update_due = 0;
    edge_count = 0;
    host_max_wait = 0;
    checks_done = 0;
    active_write = null;
    active_read = null;
    previous_phase = 0;
    phase_check_from = 8;
    phase_slip_until = 0;
    phase_slip_used = 0;
    enable_old = 0;
    enable_new = 0;
    enable_settle = 0;
    for (int bit_index = 0; bit_index < 16; bit_index++) begin
      clear_first[bit_index] = 0;
      clear_last[bit_index] = FOREVER;
    end
    irq_check_from = 40;
    scan_en = 0;
    test_mode = 0;
    scan_in = 0;
    rx_valid = 0;
    rx_sof = 0;
    rx_row = 0;
    rx_col = 0;
    rx_data = 0;
    drive_idle();
    rst_core_n = 0;
    rst_ctrl_n = 0;
    core_reset_low = 1;
    ctrl_reset_low = 1;
    core_assert_cycle = 0;
    ctrl_assert_cycle = 0;
    core_release_cycle = FOREVER;
    ctrl_release_cycle = FOREVER;
    running = 1;
    tick();
    for (int index = 0; index < PARTITIONS; index++)
      model[index].reset_asserted(0);
    both_asserted();
    hold_resets(CORE_RESET_MIN, CTRL_RESET_MIN);
  endtask

  task automatic wait_ready();
    longint ready;
    ready = 0;
    for (int index = 0; index < PARTITIONS; index++)
      if (model[index].release_accept > ready)
        ready = model[index].release_accept;
    while (now < ready)
      tick();
  endtask

  function host_op configure(int partition, int label, logic [15:0] conn, bit enable = 1, bit check = 1);
    return host_write(part_address(partition, CONFIG_BASE + label), {conn, 14'h0, check, enable});
  endfunction

  function void plan(int partition, int label, int sequence_number = -1, bit corrupt = 0);
    frame_plan item;
    item = new();
    item.label = label;
    item.sequence_number = sequence_number;
    item.corrupt = corrupt;
    source[partition].plans.push_back(item);
  endfunction

  function void read_registers(int partition);
    for (int word = STATUS; word <= TAG_ERRORS; word++)
      void'(host_read(part_address(partition, word)));
  endfunction

  function void read_row(int partition, int label);
    void'(host_read(part_address(partition, CONFIG_BASE + label)));
    void'(host_read(part_address(partition, STATE_BASE + 2 * label)));
    void'(host_read(part_address(partition, STATE_BASE + 2 * label + 1)));
    void'(host_read(part_address(partition, COUNT_BASE + 2 * label)));
    void'(host_read(part_address(partition, COUNT_BASE + 2 * label + 1)));
  endfunction

  task automatic wait_sync(int limit);
    longint stop;
    stop = now + limit;
    for (int index = 0; index < PARTITIONS; index++)
      while (source[index].rate != RATE_OFF && !(model[index].delineation == SYNC && model[index].delivered_count > 0)) begin
        if (now > stop)
          fail($sformatf("partition %0d did not reach sync (state %0d, %0d stream bytes, %0d frames delivered)", index,
                         model[index].delineation, model[index].stream_length, model[index].delivered_count));
        tick();
      end
  endtask

  function void sources_off();
    for (int index = 0; index < PARTITIONS; index++)
      source[index].rate = RATE_OFF;
  endfunction

  // stop the input, let every frame and check settle, then judge the run
  task automatic finish_run();
    longint stop;
    sources_off();
    wait_host();
    ticks(60);
    for (int index = 0; index < PARTITIONS; index++)
      model[index].strand(now);
    stop = now + 2000;
    while (now < stop) begin
      bit quiet;
      tick();
      quiet = deferred.size() == 0 && host_idle();
      for (int index = 0; index < PARTITIONS; index++)
        if (!model[index].frames_done() || !model[index].rows_idle())
          quiet = 0;
      if (quiet)
        break;
    end
    if (deferred.size() > 0)
      fail($sformatf("%0d read checks never settled", deferred.size()));
    for (int index = 0; index < PARTITIONS; index++)
      if (!model[index].frames_done() || !model[index].rows_idle())
        fail($sformatf("partition %0d: frames or table requests never settled: %s", index, model[index].pending_text()));
    ticks(20);
    $display("FIGURE cycles %0d", now);
    $display("run %s: %0d cycles, %0d host transfers, %0d deferred checks, frames delivered %0d %0d %0d %0d %0d %0d %0d %0d",
             test_name, now, next_id, checks_done, model[0].delivered_count, model[1].delivered_count, model[2].delivered_count,
             model[3].delivered_count, model[4].delivered_count, model[5].delivered_count, model[6].delivered_count,
             model[7].delivered_count);
    $display("BENCH PASS");
    $finish;
  endtask

  function int max_latency();
    int worst;
    worst = 0;
    for (int index = 0; index < PARTITIONS; index++)
      if (model[index].max_latency > worst)
        worst = model[index].max_latency;
    return worst;
  endfunction

  // runs

  function int label_of(int partition, int index);
    return (index * 67 + partition * 13 + 5) % CONNECTIONS;
  endfunction

  function logic [15:0] conn_of(int partition, int index);
    return 16'(partition << 12 | index << 8 | 8'h5A);
  endfunction

  // connections 0 to count-1 of every partition, enabled, with the sequence check on all but the last
  function void configure_all(int count, int check_off = -1);
    for (int index = 0; index < PARTITIONS; index++)
      for (int item = 0; item < count; item++) begin
        void'(configure(index, label_of(index, item), conn_of(index, item), 1, item != check_off));
        if (source[index].labels.size() < count)
          source[index].labels.push_back(label_of(index, item));
      end
  endfunction

  function void start_sources(int rate);
    for (int index = 0; index < PARTITIONS; index++) begin
      source[index].rate = rate;
      source[index].row = index % ROWS;
      source[index].col = (index * 419 + 7) % COLUMNS;
      source[index].filler = index * 23 + 1;
    end
  endfunction

  task automatic run_workload();
    int window;
    int counted[PARTITIONS];
    real lowest;
    start_up();
    wait_ready();
    start_sources(RATE_FULL);
    configure_all(8, 7);
    wait_host();
    wait_sync(6000);
    ticks(200);

    // measurement window, with light host traffic
    window = 6000;
    for (int index = 0; index < PARTITIONS; index++)
      counted[index] = model[index].delivered_count;
    for (int step = 0; step < window; step++) begin
      if (step % 400 == 0)
        void'(host_read(part_address(step / 400 % PARTITIONS, STATUS)));
      tick();
    end
    lowest = 1000.0;
    for (int index = 0; index < PARTITIONS; index++) begin
      real rate;
      rate = 192.0 * (model[index].delivered_count - counted[index]) / window;
      $display("partition %0d: %0d frames in %0d cycles, %.3f stream bytes per cycle", index,
               model[index].delivered_count - counted[index], window, rate);
      if (rate < lowest)
        lowest = rate;
    end
    $display("FIGURE frame_bytes_per_cycle %.3f", lowest);
    $display("FIGURE max_latency_cycles %0d", max_latency());
    if (lowest < 23.8)
      fail($sformatf("throughput %.3f stream bytes per cycle is below 23.8", lowest));

    // counters and registers after the window
    for (int index = 0; index < PARTITIONS; index++) begin
      read_registers(index);
      read_row(index, label_of(index, 0));
      read_row(index, label_of(index, 5));
    end
    finish_run();
  endtask

  // hunt: every frame position after a reset and after a loss of sync

  function bit awkward(int position);
    // the restart after the eighth failure is read as after the header's last byte
    return position >= FRAME_BYTES - HEADER_BYTES + 1;
  endfunction

  task automatic run_hunt();
    int reset_seen[FRAME_BYTES];
    int loss_seen[FRAME_BYTES];
    int chains[PARTITIONS][$];
    int seen[PARTITIONS];
    int worst_checks;
    int false_passes;
    longint worst_bytes;
    start_up();
    for (int round = 0; round < 24; round++) begin
      host_op ops[PARTITIONS];
      longint stop;
      if (round > 0) begin
        sources_off();
        ticks(2);
        core_reset_pulse();
      end
      for (int index = 0; index < PARTITIONS; index++) begin
        seen[index] = model[index].acquisitions.size();
        source[index].frame_cursor = FRAME_BYTES;
        source[index].filler = 0;
        source[index].boundary_filler = 0;
        source[index].labels.delete();
        source[index].labels.push_back(100 + 50 * index);
        ops[index] = configure(index, 100 + 50 * index, conn_of(index, 1), 1, 1);
      end

      // each source starts once its connection is enabled, so every frame in sync leaves
      for (int index = 0; index < PARTITIONS; index++) begin
        wait_op(ops[index]);
        source[index].filler = HUNT_STEP * (8 * round + 7 - index) % FRAME_BYTES;
        source[index].rate = RATE_FULL;
      end
      stop = now + 4000;
      for (int index = 0; index < PARTITIONS; index++)
        while (model[index].acquisitions.size() == seen[index] || model[index].delivered_count < 2) begin
          if (now > stop)
            fail($sformatf("partition %0d found no frame after reset in round %0d", index, round));
          tick();
        end
    end

    // chains of losses of sync, with the awkward positions last
    for (int step = 0; step < FRAME_BYTES; step++) begin
      int position;
      int chain;
      position = HUNT_STEP * step % FRAME_BYTES;
      chain = step % PARTITIONS;
      if (awkward(position)) begin
        chains[chain].push_back(position);
        continue;
      end
      chains[chain].push_front(position);
    end
    for (int index = 0; index < PARTITIONS; index++) begin
      int count;
      count = 0;
      foreach (chains[index][item])
        if (awkward(chains[index][item]))
          count++;
      while (count > 1) begin
        int moved;
        moved = chains[index].pop_back();
        for (int other = 0; other < PARTITIONS; other++) begin
          bit taken;
          taken = 0;
          foreach (chains[other][item])
            if (awkward(chains[other][item]))
              taken = 1;
          if (!taken) begin
            chains[other].push_back(moved);
            break;
          end
        end
        count--;
      end
    end
    begin
      int done;
      int target[PARTITIONS];
      bit waiting[PARTITIONS];
      int delivered[PARTITIONS];
      longint stop;
      $display("hunt after reset done in cycle %0d", now);
      for (int index = 0; index < PARTITIONS; index++) begin
        waiting[index] = 0;
        seen[index] = model[index].acquisitions.size();
        delivered[index] = model[index].delivered_count;
      end
      done = 0;
      stop = now + 40000;
      while (done < PARTITIONS) begin
        tick();
        if (now > stop)
          fail("the losses of sync did not all end in sync");
        done = 0;
        for (int index = 0; index < PARTITIONS; index++) begin
          partition_model part;
          part = model[index];
          if (waiting[index]) begin
            if (part.acquisitions.size() > seen[index] && part.delineation == SYNC) begin
              acquisition found;
              found = part.acquisitions[part.acquisitions.size() - 1];
              if (found.found % FRAME_BYTES == target[index]) begin
                waiting[index] = 0;
                seen[index] = part.acquisitions.size();
                delivered[index] = part.delivered_count;
              end
            end
          end else if (part.delineation == SYNC && part.delivered_count >= delivered[index] + 2) begin
            if (chains[index].size() == 0) begin
              done++;
              continue;
            end
            target[index] = chains[index].pop_front();
            source[index].boundary_filler = (target[index] - part.frame_position + FRAME_BYTES) % FRAME_BYTES;
            waiting[index] = 1;
          end
        end
      end
    end

    // every position found both ways, and the worst hunt
    worst_checks = 0;
    false_passes = 0;
    worst_bytes = 0;
    foreach (reset_seen[position]) begin
      reset_seen[position] = 0;
      loss_seen[position] = 0;
    end
    for (int index = 0; index < PARTITIONS; index++)
      foreach (model[index].acquisitions[item]) begin
        acquisition found;
        found = model[index].acquisitions[item];
        if (found.after_reset)
          reset_seen[found.found % FRAME_BYTES]++;
        else
          loss_seen[found.found % FRAME_BYTES]++;
        // random payload can pass a check now and then, which restarts the count of the bound
        if (found.false_passes > 0)
          false_passes++;
        else begin
          if (found.checks > worst_checks)
            worst_checks = found.checks;
          if (found.found + HEADER_BYTES - found.hunt_start > worst_bytes)
            worst_bytes = found.found + HEADER_BYTES - found.hunt_start;
        end
      end
    foreach (reset_seen[position])
      if (reset_seen[position] == 0 || loss_seen[position] == 0)
        fail($sformatf("frame position %0d was not found both after reset (%0d) and after a loss of sync (%0d)", position,
                       reset_seen[position], loss_seen[position]));
    $display("hunts: %0d with a passing check in random payload", false_passes);
    $display("FIGURE hunt_max_checks %0d", worst_checks);
    $display("FIGURE hunt_max_bytes %0d", worst_bytes);
    if (worst_checks > HUNT_CHECKS_LIMIT || worst_bytes > HUNT_BYTES_LIMIT)
      fail($sformatf("the worst hunt took %0d checks and %0d bytes", worst_checks, worst_bytes));
    finish_run();
  endtask

  // latency: every header phase, idle cycles and overhead after the header, low-rate streams

  task automatic run_latency();
    longint slipped;
    int slips;
    int lanes;
    int overhead;
    int idle;
    longint stop;
    start_up();
    wait_ready();
    start_sources(RATE_FULL);
    source[0].rate = RATE_EIGHT;
    source[1].rate = RATE_EIGHT;
    source[2].rate = RATE_HALF;
    source[3].rate = RATE_HALF;
    // the lane of header byte 7 moves by 16 in each row, so the partitions start on the eight lanes modulo 8
    for (int index = 0; index < PARTITIONS; index++) begin
      source[index].row = 0;
      source[index].col = 64;
      source[index].filler = index + 40 * index;
      if (index >= 4)
        source[index].idle_after_header = index % 2 + 1;
    end
    configure_all(4);
    wait_host();
    slipped = now;
    slips = 0;
    stop = now + 20000;
    while (1) begin
      lanes = 0;
      overhead = 0;
      idle = 0;
      for (int lane = 0; lane < WORD_BYTES; lane++) begin
        int seen_here;
        int overhead_here;
        int idle_here;
        seen_here = 0;
        overhead_here = 0;
        idle_here = 0;
        for (int index = 0; index < PARTITIONS; index++) begin
          seen_here += model[index].lanes_seen[lane];
          overhead_here += model[index].lanes_overhead[lane];
          idle_here += model[index].lanes_idle[lane];
        end
        lanes += seen_here > 0;
        overhead += overhead_here > 0;
        idle += idle_here > 0;
      end
      if (lanes == WORD_BYTES && idle == WORD_BYTES && overhead >= 16 && model[0].delivered_count >= 12)
        break;
      if (now > stop)
        fail($sformatf("header phases not covered: %0d lanes, %0d with idle cycles, %0d with overhead after the header",
                       lanes, idle, overhead));

      // a slip moves the frames against the rows, which brings other lanes next to an overhead word
      if (now - slipped > 1500)
        for (int index = 4; index < PARTITIONS; index++) begin
          source[index].boundary_filler = 25 + 8 * (slips % 3);
          slipped = now;
          slips++;
        end
      ticks(64);
    end
    $display("header phases: %0d lanes, %0d with idle cycles after the header, %0d with an overhead word after it",
             lanes, idle, overhead);
    $display("FIGURE max_latency_cycles %0d", max_latency());
    for (int index = 0; index < PARTITIONS; index++)
      $display("partition %0d: worst latency %0d cycles over %0d frames", index, model[index].max_latency,
               model[index].delivered_count);
    finish_run();
  endtask

  // errors: headers, labels, connections and sequence numbers

  task automatic run_errors();
    int expected;
    int distances[8];
    start_up();
    wait_ready();
    start_sources(RATE_FULL);
    for (int index = 0; index < PARTITIONS; index++) begin
      for (int item = 0; item < 6; item++) begin
        void'(configure(index, label_of(index, item), conn_of(index, item), 1, item < 4));
        source[index].labels.push_back(label_of(index, item));
      end
      void'(configure(index, label_of(index, 6), conn_of(index, 6), 0, 1));
      source[index].disabled_labels.push_back(label_of(index, 6));
      source[index].disabled_labels.push_back(label_of(index, 7));
    end
    source[1].unknown_percent = 25;
    source[2].disabled_percent = 30;
    source[3].labels = '{label_of(3, 0), label_of(3, 1)};
    source[3].gap_percent = 10;
    source[3].repeat_percent = 10;
    source[4].labels = '{label_of(4, 4), label_of(4, 5), label_of(4, 0)};
    source[4].gap_percent = 15;
    source[4].repeat_percent = 15;
    source[5].unknown_percent = 5;
    source[5].disabled_percent = 5;
    source[5].crc_percent = 3;
    source[5].gap_percent = 5;
    source[5].repeat_percent = 5;
    source[7].crc_percent = 5;
    source[7].repeat_percent = 5;
    foreach (source[index])
      if (source[index].gap_percent == 0)
        source[index].gap_percent = 2;
    for (int index = 4; index < PARTITIONS; index++)
      source[index].rate = RATE_HALF;
    wait_host();
    wait_sync(6000);

    // runs of 1 to 7 failed headers, then exactly 8 for a loss of sync, twice
    for (int pass = 0; pass < 2; pass++) begin
      for (int run = 1; run < FAILURE_LIMIT; run++) begin
        repeat (2) plan(0, label_of(0, 0));
        repeat (run) plan(0, label_of(0, 1), -1, 1);
      end
      repeat (2) plan(0, label_of(0, 0));
      repeat (FAILURE_LIMIT) plan(0, label_of(0, 2), -1, 1);
    end

    // sequence distances at the limits of gap and repeat
    expected = 0;
    distances = '{0, 1, 32767, 32768, 65535, 0, 2, 0};
    foreach (distances[item]) begin
      plan(6, label_of(6, 3), (expected + distances[item]) & 16'hFFFF);
      expected = (expected + distances[item] + 1) & 16'hFFFF;
    end
    plan(6, label_of(6, 3), 16'hFFFF);
    plan(6, label_of(6, 3), 0);

    // registers and counters read while the errors arrive
    for (int step = 0; step < 40; step++) begin
      int index;
      index = step % PARTITIONS;
      void'(host_read(part_address(index, CRC_ERRORS + step / PARTITIONS % 4)));
      void'(host_read(part_address(index, COUNT_BASE + 2 * label_of(index, step % 4))));
      void'(host_read(part_address(index, COUNT_BASE + 2 * label_of(index, step % 4) + 1)));
      if (step % 5 == 0)
        void'(host_write(part_address(index, STATE_BASE + 2 * label_of(index, 0)), {16'h0, 16'(step)}));
      ticks(60);
    end
    wait_host();
    ticks(400);
    sources_off();
    ticks(100);
    for (int index = 0; index < PARTITIONS; index++) begin
      read_registers(index);
      for (int item = 0; item < 4; item++)
        read_row(index, label_of(index, item == 3 ? 6 : item));
      read_row(index, label_of(index, 4));
    end
    read_row(6, label_of(6, 3));
    finish_run();
  endtask

  // host: requests that meet frames of one connection

  function bit new_frame(int partition, int label, inout longint last_header);
    foreach (model[partition].frames[position])
      if (model[partition].frames[position].label == label && model[partition].frames[position].header_cycle > last_header) begin
        last_header = model[partition].frames[position].header_cycle;
        return 1;
      end
    return 0;
  endfunction

  task automatic aim(int partition, int label, int offset, host_op op, inout longint last_header);
    while (!new_frame(partition, label, last_header))
      tick();
    ticks(offset);
    pending.push_back(op);
  endtask

  function host_op make_op(bit write, logic [17:0] address, logic [31:0] data);
    host_op op;
    op = new_op(write, address, data, 4'hF);
    void'(pending.pop_back());
    return op;
  endfunction

  task automatic sweep(int partition, int label, int kind, int offsets);
    longint last_header;
    last_header = now;
    for (int offset = 0; offset < offsets; offset++) begin
      host_op op;
      case (kind)
        0: op = make_op(0, part_address(partition, COUNT_BASE + 2 * label), 0);
        1: op = make_op(1, part_address(partition, STATE_BASE + 2 * label),
                        {16'(offset), 16'(source[partition].sequence_of[label] + offset % 3 - 1)});
        2: op = make_op(1, part_address(partition, CONFIG_BASE + label), {16'(16'hC000 + offset), 14'h0, 1'(offset % 2), 1'b1});
        default: begin
          void'(configure(partition, label, 16'hD000, 0, 1));
          wait_host();
          op = make_op(1, part_address(partition, CONFIG_BASE + label), {16'(16'hE000 + offset), 14'h0, 2'b11});
        end
      endcase
      op.ready_stall = offset % 4 == 3 ? 2 : 0;
      aim(partition, label, offset, op, last_header);
      wait_host();
      if (kind == 0)
        void'(host_read(part_address(partition, COUNT_BASE + 2 * label + 1)));
      else begin
        void'(host_read(part_address(partition, STATE_BASE + 2 * label)));
        void'(host_read(part_address(partition, STATE_BASE + 2 * label + 1)));
      end
      wait_host();
    end
  endtask

  // rows that differ from one base row in a single address bit, in both banks, so that every row address bit of
  // every table is seen both ways by host writes and reads, by lookups and by counter write-backs
  function void row_pairs(output int rows[$]);
    rows.delete();
    for (int bank = 0; bank < 2; bank++) begin
      rows.push_back(256 * bank + ADDRESS_BASE_ROW);
      for (int bit_index = 0; bit_index < 8; bit_index++)
        rows.push_back(256 * bank + (ADDRESS_BASE_ROW ^ (1 << bit_index)));
    end
  endfunction

  function logic [15:0] expected_of(int partition, int label);
    return 16'(label * 131 + partition * 7 + 3);
  endfunction

  task automatic address_rows();
    int rows[$];
    longint stop;
    row_pairs(rows);

    // distinct rows written and read back
    for (int index = 0; index < PARTITIONS; index++)
      foreach (rows[item]) begin
        void'(host_write(part_address(index, CONFIG_BASE + rows[item]),
                         {16'(index << 12 | rows[item]), 14'(rows[item] * 37 + index), 2'b11}));
        void'(host_write(part_address(index, STATE_BASE + 2 * rows[item]),
                         {16'(rows[item] + 1000), expected_of(index, rows[item])}));
      end
    for (int index = 0; index < PARTITIONS; index++)
      foreach (rows[item]) begin
        void'(host_read(part_address(index, CONFIG_BASE + rows[item])));
        void'(host_read(part_address(index, STATE_BASE + 2 * rows[item])));
      end
    wait_host();

    // one frame of each row, two of the base row, each with the sequence number that its row expects
    for (int index = 0; index < PARTITIONS; index++)
      foreach (rows[item]) begin
        plan(index, rows[item], expected_of(index, rows[item]));
        if (item % 9 == 0)
          plan(index, rows[item], expected_of(index, rows[item]) + 1);
      end
    stop = now + 4000;
    for (int index = 0; index < PARTITIONS; index++)
      while (source[index].plans.size() > 0) begin
        if (now > stop)
          fail($sformatf("partition %0d did not send its planned frames", index));
        tick();
      end
    ticks(100);
    for (int index = 0; index < PARTITIONS; index++)
      foreach (rows[item])
        void'(host_read(part_address(index, COUNT_BASE + 2 * rows[item])));
    wait_host();
  endtask

  task automatic run_host();
    logic [3:0] strobes[4];
    int words[5];
    int target;
    int other;
    host_op op;
    start_up();
    wait_ready();
    start_sources(RATE_FULL);
    configure_all(4);
    target = label_of(0, 0);
    other = label_of(0, 3);
    source[0].labels = '{label_of(0, 1), label_of(0, 2), other};
    source[3].labels = '{label_of(3, 1)};
    wait_host();
    wait_sync(6000);
    address_rows();

    // one frame of the target connection in every four
    for (int item = 0; item < 600; item++) begin
      plan(0, target);
      plan(0, label_of(0, 1));
      plan(0, label_of(0, 2));
      plan(0, other);
      if (item < 150) begin
        plan(3, label_of(3, 0));
        plan(3, label_of(3, 1));
        plan(3, label_of(3, 2));
        plan(3, label_of(3, 1));
      end
    end
    sweep(0, target, 0, 36);
    sweep(3, label_of(3, 0), 0, 16);

    // snapshots in the other partitions
    for (int index = 1; index < PARTITIONS; index++)
      if (index != 3)
        sweep(index, label_of(index, 0), 0, 16);

    // state and configuration writes
    sweep(0, target, 1, 32);
    sweep(0, target, 2, 32);
    sweep(0, target, 3, 16);

    // the held word belongs to the latest word-0 read
    void'(host_read(part_address(0, COUNT_BASE + 2 * other)));
    void'(host_read(part_address(0, STATE_BASE + 2 * target)));
    void'(host_read(part_address(0, COUNT_BASE + 2 * other + 1)));
    void'(host_read(part_address(0, STATE_BASE + 2 * 77 + 1)));
    void'(host_read(part_address(5, STATE_BASE + 2 * label_of(5, 1))));
    void'(host_read(part_address(0, COUNT_BASE + 1)));
    void'(host_read(part_address(5, COUNT_BASE + 2 * 9 + 1)));
    void'(host_write(part_address(0, STATE_BASE + 2 * target + 1), 32'hFFFF_FFFF));
    void'(host_write(part_address(0, COUNT_BASE + 2 * target), 32'hFFFF_FFFF));
    void'(host_read(part_address(0, COUNT_BASE + 2 * target)));

    // writes to read-only and clear-on-read words of rows with traffic change nothing
    for (int index = 0; index < PARTITIONS; index++) begin
      int row;
      row = label_of(index, 1);
      void'(host_write(part_address(index, STATE_BASE + 2 * row + 1), 32'hFFFF_FFFF));
      void'(host_write(part_address(index, COUNT_BASE + 2 * row), 32'hFFFF_FFFF));
      void'(host_write(part_address(index, COUNT_BASE + 2 * row + 1), 32'hFFFF_FFFF));
      void'(host_write(part_address(index, CRC_ERRORS + index % 4), 32'hFFFF_FFFF));
      void'(host_read(part_address(index, STATE_BASE + 2 * row)));
      void'(host_read(part_address(index, STATE_BASE + 2 * row + 1)));
      void'(host_read(part_address(index, COUNT_BASE + 2 * row)));
      void'(host_read(part_address(index, COUNT_BASE + 2 * row + 1)));
      void'(host_read(part_address(index, CRC_ERRORS + index % 4)));
    end

    // strobes other than 0xF, unmapped addresses and read-only registers
    strobes = '{4'h7, 4'h0, 4'hE, 4'h8};
    foreach (strobes[item]) begin
      void'(host_write(part_address(2, CONFIG_BASE + 200), 32'hFFFF_FFFF, strobes[item]));
      void'(host_write(18'h00008, 32'hFFFF, strobes[item]));
    end
    void'(host_read(part_address(2, CONFIG_BASE + 200)));
    void'(host_read(18'h00008));
    words = '{'h005, 'h100, 'h3FF, 'h600, 'h7FF};
    foreach (words[item]) begin
      void'(host_read(part_address(item, words[item])));
      void'(host_write(part_address(7 - item, words[item]), 32'h1234_5678));
    end
    void'(host_read(18'h00010));
    void'(host_read(18'h1FFFC));
    void'(host_write(18'h00014, 1));
    void'(host_write(18'h1FFFC, 1));
    void'(host_write(18'h00000, 0));
    void'(host_write(18'h0000C, 32'hFFFF));
    void'(host_write(part_address(4, STATUS), 32'h0000_00FF));
    void'(host_write(part_address(4, CRC_ERRORS), 32'h0000_00FF));
    void'(host_read(18'h00000));
    void'(host_read(18'h00003));
    void'(host_read(part_address(4, STATUS) | 18'h3));

    // a write and a read offered together: the write goes first
    for (int item = 0; item < 4; item++) begin
      op = host_write(part_address(item, CONFIG_BASE + 300 + item), {16'(item), 16'h0004});
      op.with_next = 1;
      void'(host_read(part_address(item, CONFIG_BASE + 300 + item)));
      wait_host();
    end
    op = host_write(18'h00008, 32'h0000_00F0);
    op.with_next = 1;
    void'(host_read(18'h00008));
    wait_host();

    // W1C against a set: partition 6 stays in hunt, so its bit is set again at once
    sources_off();
    source[6].frame_cursor = FRAME_BYTES;
    plan(6, 511, 0, 1);
    core_reset_pulse();
    wait_ready();
    void'(configure(6, 1, 1));
    for (int index = 0; index < 6; index++)
      void'(configure(index, label_of(index, 0), conn_of(index, 0), 1, 1));
    wait_host();
    for (int index = 0; index < 6; index++) begin
      source[index].rate = RATE_FULL;
      source[index].plans.delete();
    end
    wait_sync(6000);
    ticks(100);
    void'(host_write(18'h00004, 32'h0000_FFFF));
    wait_host();
    ticks(ALARM_DELAY + 10);
    void'(host_read(18'h00004));
    void'(host_read(18'h0000C));
    void'(host_write(18'h00008, 32'h0000_0041));
    wait_host();
    ticks(60);
    void'(host_write(18'h00004, 32'h0000_0040));
    void'(host_read(18'h00004));
    wait_host();
    ticks(100);
    finish_run();
  endtask

  // core reset alone

  // the words just before and just after the first word that each partition takes after its clear carry tag faults
  task automatic mark_first_words();
    for (int index = 0; index < PARTITIONS; index++) begin
      while (now < model[index].release_accept - 2)
        tick();
      source[index].fault = FAULT_SOF;
      tick();
      tick();
      source[index].fault = FAULT_SOF;
    end
  endtask

  task automatic run_reset_core();
    host_op cut;
    host_op top;
    host_op waiting;
    int garbage[6];
    start_up();
    start_sources(RATE_FULL);
    configure_all(4);
    wait_host();
    wait_sync(6000);
    garbage = '{0, 255, 256, 511, 100, 400};
    for (int index = 0; index < PARTITIONS; index += 7)
      foreach (garbage[item]) begin
        void'(host_write(part_address(index, CONFIG_BASE + garbage[item]), $urandom | 1));
        void'(host_write(part_address(index, STATE_BASE + 2 * garbage[item]), $urandom));
      end
    for (int index = 1; index < 7; index++)
      void'(host_write(part_address(index, CONFIG_BASE + 100 * index), $urandom | 1));
    wait_host();
    ticks(200);

    // a long reset cuts a partition transfer, takes a top transfer and holds back a partition transfer
    cut = host_read(part_address(7, COUNT_BASE + 2 * label_of(7, 1)));
    while (!cut.accepted)
      tick();
    ticks(2);
    assert_core_reset();
    top = host_read(18'h00000);
    waiting = host_read(part_address(2, STATUS));
    while (!top.done && now < core_assert_cycle + 2 * CORE_RESET_MIN)
      tick();
    if (!top.done)
      fail("a top transfer waited for the end of the core reset");
    while (now < core_assert_cycle + 2 * CORE_RESET_MIN)
      tick();
    release_core_reset();
    for (int index = 0; index < PARTITIONS; index++) begin
      source[index].frame_cursor = FRAME_BYTES;
      source[index].labels = '{1000 + index};
    end

    // the first word at partition cycle 256 is taken, and the tags of the words around it are wrong
    mark_first_words();
    foreach (garbage[item]) begin
      read_row(0, garbage[item]);
      read_row(7, garbage[item]);
    end
    for (int index = 1; index < 7; index++)
      void'(host_read(part_address(index, CONFIG_BASE + 100 * index)));

    // frames of every label are dropped until enabled
    for (int index = 0; index < PARTITIONS; index++)
      while (model[index].delineation != SYNC)
        tick();
    for (int index = 0; index < PARTITIONS; index++)
      for (int label = 0; label < CONNECTIONS; label++)
        plan(index, (label + 64 * index) % CONNECTIONS);
    while (source[0].plans.size() > 0)
      tick();
    for (int index = 0; index < PARTITIONS; index++) begin
      source[index].labels = '{label_of(index, 0)};
      read_registers(index);
    end
    configure_all(1);
    wait_host();
    ticks(300);

    // a reset of the minimum length, and a transfer offered in the first cycle after it
    assert_core_reset();
    void'(host_read(part_address(5, STATUS)));
    hold_resets(CORE_RESET_MIN, 0);
    void'(host_read(part_address(1, CONFIG_BASE + label_of(1, 0))));
    wait_host();
    ticks(4);
    core_reset_pulse();
    tick();
    void'(host_read(part_address(0, TAG_ERRORS)));
    wait_host();
    configure_all(1);
    wait_host();
    wait_sync(6000);
    for (int index = 0; index < PARTITIONS; index++)
      read_registers(index);
    wait_host();

    // test mode bypasses the reset synchronizers, so a core reset released there reaches partition k after k + 1
    // cycles. The host stays idle while clk_ctrl runs at the core rate.
    assert_core_reset();
    ticks(8);
    test_mode = 1;
    for (int index = 0; index < PARTITIONS; index++)
      model[index].reset_stages = RESET_STAGES - 2;
    ticks(CORE_RESET_MIN - 8);
    release_core_reset();
    mark_first_words();
    ticks(4);
    test_mode = 0;
    for (int index = 0; index < PARTITIONS; index++) begin
      model[index].reset_stages = RESET_STAGES;
      void'(host_read(part_address(index, TAG_ERRORS)));
    end
    wait_host();
    finish_run();
  endtask

  // control reset alone

  task automatic run_reset_ctrl();
    host_op op;
    host_op late;
    start_up();
    wait_ready();
    start_sources(RATE_FULL);
    configure_all(4);
    void'(host_write(18'h00008, 32'h0000_FF00));
    wait_host();
    wait_sync(6000);
    ticks(100);

    // a partition write cut in flight, and a transfer offered during the reset
    op = host_write(part_address(5, CONFIG_BASE + 444), 32'h7777_0003);
    while (!op.accepted)
      tick();
    ticks(3);
    assert_ctrl_reset();
    late = host_read(part_address(2, STATUS));
    late.offer_in_reset = 1;
    hold_resets(0, 2 * CTRL_RESET_MIN);
    wait_host();
    void'(host_read(part_address(5, CONFIG_BASE + 444)));
    void'(host_read(18'h00008));
    wait_host();

    // counter snapshots and clear-on-read registers cut at the minimum length, one step apart
    for (int offset = 0; offset < 12; offset++) begin
      int index;
      index = offset % PARTITIONS;
      op = offset % 2 ? host_read(part_address(index, COUNT_BASE + 2 * label_of(index, 1)))
                      : host_read(part_address(index, CRC_ERRORS + offset / 2 % 4));
      while (!op.accepted)
        tick();
      ticks(offset);
      ctrl_reset_pulse();
      void'(host_read(part_address(index, offset % 2 ? COUNT_BASE + 2 * label_of(index, 1) : STATE_BASE + 2 * label_of(index, 2))));
      wait_host();
      ticks(30);
    end
    for (int index = 0; index < PARTITIONS; index++) begin
      read_registers(index);
      void'(host_read(part_address(index, COUNT_BASE + 2 * label_of(index, 1))));
    end
    void'(host_write(18'h00004, 32'h0000_FFFF));
    wait_host();
    ticks(100);
    void'(host_read(18'h00004));
    void'(host_read(18'h0000C));
    finish_run();
  endtask

  // both resets: minimum lengths, a random start, and every cycle of a transfer

  task automatic random_activity(int cycles);
    longint stop;
    stop = now + cycles;
    while (now < stop) begin
      if (host_idle() && $urandom_range(3) == 0) begin
        int index;
        int word;
        index = $urandom_range(PARTITIONS - 1);
        case ($urandom_range(5))
          0: word = $urandom_range(TAG_ERRORS);
          1: word = CONFIG_BASE + $urandom_range(CONNECTIONS - 1);
          2: word = STATE_BASE + $urandom_range(2 * CONNECTIONS - 1);
          3: word = COUNT_BASE + $urandom_range(2 * CONNECTIONS - 1);
          4: word = $urandom_range(4095);
          default: word = CONFIG_BASE + label_of(index, $urandom_range(3));
        endcase
        if ($urandom_range(1))
          void'(host_read(part_address(index, word)));
        else if (word >= COUNT_BASE || word <= TAG_ERRORS || !mapped_word(word))
          void'(host_write(part_address(index, word), $urandom));
        else
          void'(host_write(part_address(index, word), {16'($urandom), 14'($urandom), 2'($urandom)}));
      end
      tick();
    end
  endtask

  function int phase_after(longint first);
    return int'((now - first) % 2) ^ (ctrl_phase === 1'b1);
  endfunction

  // the sources pause over a core reset, so the first word after the clear is not on its boundary
  task automatic pause_sources(output int rates[PARTITIONS]);
    for (int index = 0; index < PARTITIONS; index++) begin
      rates[index] = source[index].rate;
      source[index].rate = RATE_OFF;
    end
  endtask

  task automatic resume_sources(input int rates[PARTITIONS]);
    wait_ready();
    ticks(4);
    for (int index = 0; index < PARTITIONS; index++)
      source[index].rate = rates[index];
  endtask

  task automatic both_reset(output int phase);
    longint first;
    first = now;
    assert_core_reset();
    assert_ctrl_reset();
    hold_resets(CORE_RESET_MIN, CTRL_RESET_MIN);
    ticks(16);
    phase = phase_after(first);
  endtask

  task automatic run_reset_both();
    int rates[PARTITIONS];
    host_op op;
    int span;
    int phases[2];
    int phase;
    start_up();
    start_sources(RATE_FULL);
    for (int index = 0; index < PARTITIONS; index++)
      source[index].labels = '{label_of(index, $urandom_range(3)), label_of(index, $urandom_range(3))};
    configure_all(4);
    for (int index = 0; index < PARTITIONS; index++)
      source[index].rate = $urandom_range(3) == 0 ? RATE_HALF : RATE_FULL;
    random_activity(800 + $urandom_range(400));

    // each reset alone at its minimum length, then both
    pause_sources(rates);
    core_reset_pulse();
    tick();
    void'(host_read(part_address(3, STATUS)));
    resume_sources(rates);
    random_activity(400);
    ctrl_reset_pulse();
    tick();
    void'(host_read(part_address(4, STATUS)));
    random_activity(300);
    wait_host();
    pause_sources(rates);
    both_reset(phases[0]);
    void'(host_read(part_address(0, STATUS)));
    resume_sources(rates);
    configure_all(2);
    wait_host();
    random_activity(300);

    // the same reset from the other divider phase
    wait_host();
    pause_sources(rates);
    if (ctrl_phase === 1'b1)
      tick();
    both_reset(phases[1]);
    $display("divider phase after both resets: %0d and %0d", phases[0], phases[1]);

    // both resets in every cycle of a partition transfer, and an access right after
    wait_ready();
    op = host_write(part_address(0, CONFIG_BASE + 7), 32'h1111_0003);
    wait_op(op);
    span = int'(op.response_cycle - op.accept_cycle) + 4;
    for (int offset = 0; offset <= span; offset++) begin
      op = offset % 2 ? host_write(part_address(0, CONFIG_BASE + 7 + offset), 32'h2222_0001)
                      : host_read(part_address(0, COUNT_BASE + 2 * label_of(0, 0)));
      while (!op.accepted)
        tick();
      while (now < op.accept_cycle - 1 + offset)
        tick();
      both_reset(phase);
      if (phase != phases[0])
        $display("divider phase %0d after the reset in cycle %0d of a transfer", phase, offset);
      void'(host_read(part_address(0, CONFIG_BASE + 7 + offset)));
      wait_ready();
      void'(configure(0, label_of(0, 0), conn_of(0, 0)));
      wait_host();
    end
    configure_all(2);
    resume_sources(rates);
    wait_host();
    random_activity(600);
    finish_run();
  endtask

  // idle and overhead-dense input, tag errors, alarms and the interrupt

  task automatic run_idle();
    start_up();
    wait_ready();
    start_sources(RATE_FULL);
    configure_all(4);
    source[1].header_overhead(label_of(1, 0));
    source[2].header_overhead(label_of(2, 1));
    source[2].rate = RATE_HALF;
    wait_host();
    void'(host_read(18'h0000C));
    wait_sync(6000);

    // known alarm 1 levels, then alarm 1 enabled on the interrupt
    for (int index = 0; index < PARTITIONS; index++)
      void'(host_read(part_address(index, TAG_ERRORS)));
    wait_host();
    void'(host_write(18'h00004, 32'hFFFF));
    void'(host_write(18'h00008, 32'hFF08));
    wait_host();
    void'(host_read(18'h0000C));
    void'(host_read(18'h00004));

    // every phase of the words against the end of an ODU frame, where rx_sof moves from word to word
    for (int phase = 0; phase < WORD_BYTES; phase++) begin
      for (int index = 0; index < PARTITIONS; index++) begin
        source[index].move_row = ROWS - 1;
        source[index].move_col = COLUMNS - 3 * WORD_BYTES + (phase + 3 * index) % WORD_BYTES;
        source[index].fault = FAULT_MOVE;
      end
      ticks(12);
    end
    ticks(100);
    for (int index = 0; index < PARTITIONS; index++)
      void'(host_read(part_address(index, TAG_ERRORS)));
    wait_host();

    for (int round = 0; round < 6; round++) begin
      for (int index = 1; index < PARTITIONS; index++)
        if ((round + index) % 3 == 0)
          source[index].burst_idle = 20 + 7 * index;
      source[0].burst_idle = 100 + 37 * round;
      source[4].fault = FAULT_SOF;
      source[5].fault = FAULT_COLUMN;
      source[6].fault = FAULT_JUMP;
      source[7].fault = FAULT_SKIP;
      if (round == 2)
        repeat (FAILURE_LIMIT) plan(3, label_of(3, 0), -1, 1);
      ticks(150);
      source[5].wrap_col = COLUMNS + 1 + round * 14 / 5;
      source[5].fault = FAULT_WRAP;
      void'(host_read(18'h0000C));
      void'(host_read(18'h00004));
      ticks(200);
      for (int index = 4; index < PARTITIONS; index++)
        if (round % 2 == 0 || index == 4)
          void'(host_read(part_address(index, TAG_ERRORS)));
      void'(host_read(part_address(3, SYNC_LOSSES)));
      void'(host_read(part_address(3, STATUS)));
      wait_host();
      ticks(ALARM_DELAY);
      void'(host_write(18'h00004, 32'hFFFF));
      void'(host_read(18'h00004));
      void'(host_read(18'h0000C));
      wait_host();
      ticks(100);
    end
    for (int index = 0; index < PARTITIONS; index++)
      read_registers(index);
    void'(host_write(18'h00008, 32'h0));
    finish_run();
  endtask

  // counter_wrap: counts written through the SRAM models just below a carry into bit 28 or 31 or below the wrap

  localparam logic [31:0] BELOW_BIT28 = 32'h0FFF_FFFE;
  localparam logic [31:0] BELOW_BIT31 = 32'h7FFF_FFFE;
  localparam logic [31:0] BELOW_WRAP = 32'hFFFF_FFFE;
  localparam int WRAP_ROWS = 4;

  // rows 0 and 2 are in bank 0, rows 1 and 3 in bank 1
  function int wrap_label(int partition, int item);
    return 256 * (item % 2) + 30 * partition + 7 * (item / 2) + 3;
  endfunction

  function void check_counter_hooks();
    int seen[2 * PARTITIONS];
    foreach (seen[place])
      seen[place] = 0;
    foreach (counter_hooks[item]) begin
      int partition;
      int bank;
      partition = path_number(counter_hooks[item], "u_part");
      bank = path_number(counter_hooks[item], "u_counter_ram");
      if (partition < 0 || partition >= PARTITIONS || bank < 0 || bank > 1)
        fail($sformatf("counter macro %s: no partition and bank in its path", counter_hooks[item]));
      seen[2 * partition + bank]++;
    end
    foreach (seen[place])
      if (seen[place] != 1)
        fail($sformatf("partition %0d bank %0d: %0d of %0d counter macros have the write hook of %s, expected 1", place / 2,
                       place % 2, seen[place], counter_hooks.size(), "tb/models/fakeram_256x64.v"));
  endfunction

  function void preload(int partition, int label, logic [31:0] frames, logic [31:0] seq_errors);
    counter_write item;
    item.partition = partition;
    item.bank = label / 256;
    item.row = label % 256;
    item.value = {seq_errors, frames};
    item.done = 0;
    counter_writes.push_back(item);
    model[partition].preload_counts(label, frames, seq_errors);
  endfunction

  // the hooks write at this falling edge, before the macros' next rising edge
  task automatic write_counters();
    ->counter_write_request;
    tick();
    foreach (counter_writes[item])
      if (!counter_writes[item].done)
        fail($sformatf("partition %0d: no counter macro of bank %0d took the write of row %0d", counter_writes[item].partition,
                       counter_writes[item].bank, counter_writes[item].row));
    counter_writes.delete();
  endtask

  function bit wrap_rows_idle(int partition);
    for (int item = 0; item < WRAP_ROWS; item++)
      if (model[partition].rows.exists(wrap_label(partition, item))
          && model[partition].rows[wrap_label(partition, item)].events.size() > 0)
        return 0;
    return 1;
  endfunction

  // A row is written only when its last frame has been counted and no host request of it is open. The planned
  // frames are sent, their headers checked, and the margin covers the write-back after the model closes the frame.
  task automatic wait_rows_quiet();
    longint stop;
    stop = now + 4000;
    for (int index = 0; index < PARTITIONS; index++)
      while (source[index].plans.size() > 0) begin
        if (now > stop)
          fail($sformatf("partition %0d did not send its planned frames", index));
        tick();
      end
    ticks(16);
    for (int index = 0; index < PARTITIONS; index++)
      while (!wrap_rows_idle(index)) begin
        if (now > stop)
          fail($sformatf("partition %0d: the preloaded rows did not settle: %s", index, model[index].pending_text()));
        tick();
      end
    ticks(32);
  endtask

  // frames of rows 0 to count - 1 in turn, E with a sequence gap and N in sequence
  function void plan_wrap_frames(string pattern, int count, inout int expected[PARTITIONS][WRAP_ROWS]);
    for (int step = 0; step < pattern.len(); step++)
      for (int index = 0; index < PARTITIONS; index++)
        for (int item = 0; item < count; item++) begin
          int number;
          number = (expected[index][item] + (pattern[step] == "E" ? 3 : 0)) & 16'hFFFF;
          plan(index, wrap_label(index, item), number);
          expected[index][item] = (number + 1) & 16'hFFFF;
        end
  endfunction

  function void read_snapshot(int partition, int label);
    void'(host_read(part_address(partition, COUNT_BASE + 2 * label)));
    void'(host_read(part_address(partition, COUNT_BASE + 2 * label + 1)));
  endfunction

  task automatic run_counter_wrap();
    logic [31:0] starts[6][2];
    int expected[PARTITIONS][WRAP_ROWS];
    longint stop;
    start_up();
    check_counter_hooks();
    wait_ready();

    // frames and seq_errors of rows 0 to 3, then of rows 0 and 1 again, so that both counts of each bank start
    // once at every value
    starts = '{'{BELOW_BIT28, BELOW_BIT31}, '{BELOW_BIT31, BELOW_WRAP}, '{BELOW_WRAP, BELOW_BIT28}, '{BELOW_BIT28, BELOW_BIT28},
               '{BELOW_BIT31, BELOW_WRAP}, '{BELOW_WRAP, BELOW_BIT31}};

    // first rows preloaded after the table clear, before any traffic
    for (int index = 0; index < PARTITIONS; index++)
      for (int item = 0; item < WRAP_ROWS; item++) begin
        preload(index, wrap_label(index, item), starts[item][0], starts[item][1]);
        expected[index][item] = 0;
      end
    write_counters();
    start_sources(RATE_FULL);

    // frames between the planned ones have unknown labels and are dropped
    for (int index = 0; index < PARTITIONS; index++) begin
      source[index].unknown_percent = 100;
      for (int item = 0; item < WRAP_ROWS; item++)
        void'(configure(index, wrap_label(index, item), conn_of(index, item)));
    end
    wait_host();
    stop = now + 6000;
    for (int index = 0; index < PARTITIONS; index++)
      while (model[index].delineation != SYNC) begin
        if (now > stop)
          fail($sformatf("partition %0d did not reach sync", index));
        tick();
      end
    plan_wrap_frames("EENE", WRAP_ROWS, expected);
    wait_rows_quiet();
    for (int index = 0; index < PARTITIONS; index++)
      for (int item = 0; item < WRAP_ROWS; item++)
        read_snapshot(index, wrap_label(index, item));
    wait_host();

    // rows 0 and 1 preloaded again between host reads
    wait_rows_quiet();
    for (int index = 0; index < PARTITIONS; index++)
      for (int item = 0; item < 2; item++)
        preload(index, wrap_label(index, item), starts[WRAP_ROWS + item][0], starts[WRAP_ROWS + item][1]);
    write_counters();
    plan_wrap_frames("ENEE", 2, expected);
    wait_rows_quiet();
    for (int index = 0; index < PARTITIONS; index++)
      for (int item = 0; item < 2; item++)
        read_snapshot(index, wrap_label(index, item));
    finish_run();
  endtask

  initial begin
    string name;
    name = "workload";
    void'($value$plusargs("test=%s", name));
    test_name = name;
    case (name)
      "workload": run_workload();
      "hunt": run_hunt();
      "latency": run_latency();
      "errors": run_errors();
      "host": run_host();
      "reset_core": run_reset_core();
      "reset_ctrl": run_reset_ctrl();
      "reset_both": run_reset_both();
      "idle": run_idle();
      "counter_wrap": run_counter_wrap();
      default: fail($sformatf("no run named %s", name));
    endcase
  end

endmodule
