// ============================================================================
// eco_rotation.svh : directed cases of the rotating tie priority
// ============================================================================

  typedef int channel_list_t[$];

  int rotation_ptr;

  // channels of mask in the order pointer+1, pointer+2, ... (modulo 8)
  function automatic channel_list_t rotation_order(input logic [7:0] mask, input int ptr);
    channel_list_t order;
    int            c;
    for (int k = 1; k <= 8; k++) begin
      c = (ptr + k) % 8;
      if (mask[c])
        order.push_back(c);
    end
    return order;
  endfunction

  function automatic string channel_text(input channel_list_t order);
    string text;
    text = "";
    foreach (order[i])
      text = {text, (i == 0) ? "" : " ", $sformatf("%0d", order[i])};
    return text;
  endfunction

  // Word t such that the stamp of its pair B is the given value, at least
  // lead words ahead.
  function automatic int word_with_stamp(input int stamp, input int lead);
    int t;
    t = cyc + lead;
    while (((ccnt_hist[cyc & 255] + (t - cyc)) & 255) != stamp)
      t++;
    return t;
  endfunction

  // Every channel of order must have sent its event of word t, in that order
  // and with one key.
  task automatic expect_order(input string label, input channel_list_t order, input int t);
    event_t first;
    event_t e;
    foreach (order[i]) begin
      event_at(order[i], t, e);
      if (i == 0)
        first = e;
      else if (e.stamp != first.stamp || e.sub != first.sub)
        fail($sformatf("%s: channel %0d has key %0d.%0d, channel %0d has %0d.%0d, so this is no tie",
                       label, order[i], e.stamp, e.sub, order[0], first.stamp, first.sub));
    end
    for (int i = 1; i < order.size(); i++)
      if (last_lo_cycle[order[i - 1]] >= last_lo_cycle[order[i]])
        fail($sformatf("%s: channel %0d left in cycle %0d, channel %0d in cycle %0d, expected order %s",
                       label, order[i - 1], last_lo_cycle[order[i - 1]], order[i],
                       last_lo_cycle[order[i]], channel_text(order)));
    $display("%s: stamp %0d, order %s", label, first.stamp, channel_text(order));
  endtask

  // A tie drains in turn, and the pointer stops on its second-to-last
  // event, because the last one leaves alone.
  function automatic void advance_pointer(input channel_list_t order);
    if (order.size() > 1)
      rotation_ptr = order[order.size() - 2];
  endfunction

  // One word of equal pulses on the channels of pulsed, of which the
  // enabled ones tie.
  task automatic rotation_tie(input string label, input logic [7:0] pulsed, input logic [7:0] enabled);
    int            t;
    int            quiet [8];
    channel_list_t order;
    t = cyc + 6;
    for (int c = 0; c < 8; c++) begin
      quiet[c] = last_lo_cycle[c];
      if (pulsed[c])
        schedule_pulse(c, t, 0, 1500);
    end
    order = rotation_order(pulsed & enabled, rotation_ptr);
    expect_order(label, order, t);
    advance_pointer(order);
    cycles(12);
    for (int c = 0; c < 8; c++)
      if (pulsed[c] && !enabled[c] && last_lo_cycle[c] != quiet[c])
        fail($sformatf("%s: disabled channel %0d sent an event", label, c));
  endtask

  // A pair tie that leaves the pointer on c. Where it can, the partner is
  // chosen so that the pair leaves lowest first, as in the base revision,
  // so that a case fails on the base RTL at its own ties.
  task automatic point_to(input int c);
    logic [7:0] mask;
    int         partner;
    if (rotation_ptr == c)
      return;
    partner = (rotation_ptr < c && c < 7) ? c + 1 : rotation_ptr;
    mask = 8'h00;
    mask[c] = 1'b1;
    mask[partner] = 1'b1;
    rotation_tie($sformatf("pointer to %0d", c), mask, 8'hFF);
    if (rotation_ptr != c)
      fail($sformatf("pointer %0d, expected %0d", rotation_ptr, c));
  endtask

  // ==========================================================================
  // Cases
  // ==========================================================================
  task automatic rotation_pair();
    rotation_tie("pair 0 1", 8'h03, 8'hFF);
    rotation_tie("pair 0 1 again", 8'h03, 8'hFF);
    rotation_tie("pair 0 1 third", 8'h03, 8'hFF);
    rotation_tie("pair 3 6", 8'h48, 8'hFF);
    rotation_tie("pair 2 7", 8'h84, 8'hFF);
    rotation_tie("pair 6 7", 8'hC0, 8'hFF);
  endtask

  task automatic rotation_three();
    rotation_tie("three 0 3 7", 8'h89, 8'hFF);
    rotation_tie("three 2 5 6", 8'h64, 8'hFF);
    rotation_tie("three 1 5 6", 8'h62, 8'hFF);
    rotation_tie("three 0 1 2", 8'h07, 8'hFF);
  endtask

  task automatic rotation_eight();
    rotation_tie("eight", 8'hFF, 8'hFF);
    rotation_tie("eight again", 8'hFF, 8'hFF);
    rotation_tie("eight third", 8'hFF, 8'hFF);
  endtask

  // The pointer is moved to 1 and the core domain reset. The first tie
  // after the reset gives a different order for a cleared pointer, a kept
  // one and the lowest-first rule of the base revision.
  task automatic rotation_reset();
    point_to(1);
    core_rst_req = 1;
    cycles(20);
    core_rst_req = 0;
    wait_core_ready();
    rotation_ptr = 0;
    wr(A_CH_EN, 8'hFF);
    cycles(10);
    rotation_tie("first after reset", 8'h07, 8'hFF);
    rotation_tie("second after reset", 8'h07, 8'hFF);
  endtask

  // The pointer is left on channel 4, which is then disabled. Its pulse
  // gives no event, and the order runs on from channel 4.
  task automatic rotation_disable();
    point_to(4);
    wr(A_CH_EN, 8'hEF);
    cycles(20);
    rotation_tie("channel 4 off", 8'h52, 8'hEF);
    rotation_tie("channel 4 off again", 8'h13, 8'hEF);
    wr(A_CH_EN, 8'hFF);
    cycles(20);
    rotation_tie("channel 4 on", 8'h11, 8'hFF);
  endtask

  // Ties at stamp 255 and at stamp 0 of the next word wait in the queues
  // together, so the modular compare decides between the groups and the
  // pointer within each.
  task automatic rotation_wrap_once(input string label, input logic [7:0] late, input logic [7:0] early);
    int            t;
    channel_list_t order_late;
    channel_list_t order_early;
    event_t        e;
    t = word_with_stamp(255, 8);
    for (int c = 0; c < 8; c++) begin
      if (late[c])
        schedule_pulse(c, t, 0, 1500);
      if (early[c])
        schedule_pulse(c, t + 1, 0, 1500);
    end
    // event_at gives up 200 cycles after it is called
    if (t - cyc > 20)
      cycles(t - cyc - 20);
    order_late = rotation_order(late, rotation_ptr);
    expect_order({label, " at 255"}, order_late, t);
    advance_pointer(order_late);
    order_early = rotation_order(early, rotation_ptr);
    expect_order({label, " at 0"}, order_early, t + 1);
    advance_pointer(order_early);
    e = last_lo[order_late[0]];
    if (e.stamp != 8'd255)
      fail($sformatf("%s: first group at stamp %0d, expected 255", label, e.stamp));
    e = last_lo[order_early[0]];
    if (e.stamp != 8'd0)
      fail($sformatf("%s: second group at stamp %0d, expected 0", label, e.stamp));
    if (last_lo_cycle[order_late[order_late.size() - 1]] >= last_lo_cycle[order_early[0]])
      fail($sformatf("%s: an event of stamp 0 left before one of stamp 255", label));
    cycles(12);
  endtask

  task automatic rotation_wrap();
    point_to(5);
    rotation_wrap_once("wrap", 8'h55, 8'hAA);
    rotation_wrap_once("wrap again", 8'h06, 8'h81);
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================
  // +case=NAME runs one case, otherwise all of them run in turn.
  task automatic test_rotation();
    string name;
    if (stepping != 2)
      fail("the rotation cases need +stepping=2");
    if (!$value$plusargs("case=%s", name))
      name = "all";
    start_up(1, 64'd7000 * CYC_SEC + 4321);
    set_modes(M_FLAT, 0);
    wr(A_CH_EN, 8'hFF);
    cycles(20);
    rotation_ptr = 0;
    case (name)
      "pair":    rotation_pair();
      "three":   rotation_three();
      "eight":   rotation_eight();
      "reset":   rotation_reset();
      "disable": rotation_disable();
      "wrap":    rotation_wrap();
      "all": begin
        rotation_pair();
        rotation_three();
        rotation_eight();
        rotation_disable();
        rotation_wrap();
        rotation_reset();
      end
      default: fail($sformatf("unknown rotation case %s", name));
    endcase
    finish_run();
  endtask
