// priority_class_write: a CLASS write in each cycle from m - 2 to m + 3 around a grant, and at m - 17 and m - 16

  task automatic test_priority_class_write();
    localparam int PORT = 5;
    localparam int SWITCHED = 21;
    localparam int OTHER = 20;
    localparam int OPEN = 600;
    localparam int SWITCHED_CLOSE = 1500;
    localparam int OTHER_CLOSE = 1200;
    localparam int LENGTH = 100;
    localparam int BURST = 8000;
    int offsets[8] = '{-17, -16, -2, -1, 0, 1, 2, 3};
    int switched_g = global_flow(PORT, SWITCHED);
    int other_g = global_flow(PORT, OTHER);
    int class_address = ADDR_FLOW_CONFIG + 8 * switched_g + FIELD_CLASS;
    bit placed[int];
    int switched_class = 1;
    int frames = 0;
    int switched_sent = 0;
    int other_sent = 0;

    // Flow 21 has the later deadline, so it goes first only in class 1. R = 0
    // keeps each credit where the debits leave it.
    wait_core_ready();
    configure_flow(PORT, SWITCHED, 1, 4, OPEN, SWITCHED_CLOSE, 0, BURST, 8000,
                   priority_eaxc(PORT, SWITCHED), PLANE_CONTROL);
    configure_flow(PORT, OTHER, 1, 4, OPEN, OTHER_CLOSE, 0, BURST, 8000,
                   priority_eaxc(PORT, OTHER), PLANE_USER);
    set_class(PORT, SWITCHED, 1);
    start_card(3);

    for (int attempt = 0; attempt < 2 * $size(offsets) && placed.size() < $size(offsets); attempt++) begin
      int wanted = 0;
      int new_class = 1 - switched_class;
      int old_winner = (switched_class != 0) != corrupt_expectation() ? SWITCHED : OTHER;
      int new_winner = new_class ? SWITCHED : OTHER;
      int s;
      int offset;
      longint boundary_cycle;
      longint m;
      longint landed;
      longint expected_mask;
      int grants_before;
      int first_flow = -1;
      longint first_mask = -1;
      byte_queue_t switched_frame, other_frame;
      logic [31:0] words[$];
      string what;

      while (wanted < $size(offsets) && placed.exists(offsets[wanted])) wanted++;

      // both heads are in before the window opens at the next boundary
      wait_boundaries(1);
      s = current_symbol();
      switched_frame = ecpri_frame(priority_eaxc(PORT, SWITCHED), PLANE_CONTROL, s + 2, LENGTH, 2 * attempt);
      other_frame = ecpri_frame(priority_eaxc(PORT, OTHER), PLANE_USER, s + 2, LENGTH, 2 * attempt + 1);
      send_frame(switched_frame);
      send_frame(other_frame);
      frames++;
      @(boundary_event);
      boundary_cycle = boundary_log[boundary_log.size() - 1].cycle;
      grants_before = grant_log.size();

      // The port is idle, so the first mask-stage cycle at or after the opening
      // decides unless the write takes it.
      m = next_mask_cycle(boundary_cycle + OPEN);
      write_register_at(class_address, 32'(new_class), m + offsets[wanted], landed);
      switched_class = new_class;
      offset = int'(landed - m);
      what = $sformatf("CLASS write of %0d at m%0s%0d", new_class, offset < 0 ? "" : "+", offset);
      note($sformatf("%s (boundary %0d, m %0d, strobe %0d)", what, boundary_cycle, m, landed));

      wait_cycles(int'(m + 400 - now_cycle()));
      if (find_egress(PORT, switched_frame) >= 0) switched_sent++;
      if (find_egress(PORT, other_frame) >= 0) other_sent++;
      for (int i = grants_before; i < grant_log.size(); i++)
        if (grant_log[i].port == PORT && first_flow < 0) begin
          first_flow = grant_log[i].flow;
          first_mask = grant_log[i].mask_cycle;
        end

      // A write in m - 16 to m + 2 leaves the first grant to the first mask-stage
      // cycle after it that the write cannot take, and that grant uses the new
      // class. A write in m + 3 finds the grant of m made on the old class.
      foreach (offsets[k]) if (landed >= 0 && offsets[k] == offset) placed[offset] = 1;
      if (landed >= 0 && placed.exists(offset)) begin
        expected_mask = offset <= 2 ? next_mask_cycle(landed + 17) : m;
        if (offset <= 2 && first_flow != new_winner)
          fail($sformatf("%s: first grant to flow %0d, expected flow %0d of the new class", what, first_flow,
                         new_winner));
        if (offset == 3 && first_flow != old_winner)
          fail($sformatf("%s: first grant to flow %0d, expected flow %0d of the old class", what, first_flow,
                         old_winner));
        if (first_mask != expected_mask)
          fail($sformatf("%s: first grant from m%0s%0d, expected m%0s%0d", what, first_mask < m ? "" : "+",
                         first_mask - m, expected_mask < m ? "" : "+", expected_mask - m));
        if (find_egress(PORT, switched_frame) < 0 || find_egress(PORT, other_frame) < 0)
          fail($sformatf("%s: both frames must leave", what));
        else if ((find_egress(PORT, switched_frame) < find_egress(PORT, other_frame)) !=
                 ((offset <= 2 ? new_winner : old_winner) == SWITCHED))
          fail($sformatf("%s: the frames left the pins in the wrong order", what));
      end

      // CLASS reads the new value, and neither credit moved but for the debits.
      spi_read_burst(ADDR_FLOW_CONFIG + 8 * switched_g + FIELD_CREDIT_NOW, 3, words);
      model.read_counter(ADDR_FLOW_CONFIG + 8 * switched_g + FIELD_CREDIT_NOW, words[0]);
      model.read_counter(class_address, words[2]);
      if (words[2] != 32'(new_class))
        fail($sformatf("%s: CLASS reads %0d, expected %0d", what, words[2], new_class));
      if (words[0] != 32'(BURST - LENGTH * switched_sent))
        fail($sformatf("%s: flow %0d CREDIT_NOW reads %0d, expected %0d", what, SWITCHED, words[0],
                       BURST - LENGTH * switched_sent));
      read_register(ADDR_FLOW_CONFIG + 8 * other_g + FIELD_CREDIT_NOW, words[0]);
      model.read_counter(ADDR_FLOW_CONFIG + 8 * other_g + FIELD_CREDIT_NOW, words[0]);
      if (words[0] != 32'(BURST - LENGTH * other_sent))
        fail($sformatf("%s: flow %0d CREDIT_NOW reads %0d, expected %0d", what, OTHER, words[0],
                       BURST - LENGTH * other_sent));
    end

    foreach (offsets[k])
      if (!placed.exists(offsets[k]))
        fail($sformatf("no CLASS write could be placed at m%0s%0d", offsets[k] < 0 ? "" : "+", offsets[k]));

    expect_flow_counter(switched_g, KIND_SENT, switched_sent);
    expect_flow_counter(other_g, KIND_SENT, other_sent);
    expected_total[switched_g] = frames;
    expected_total[other_g] = frames;
  endtask
