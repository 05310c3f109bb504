// Baseband LVDS transmitter model
`timescale 1ps/1ps
module lvds_source (
  output logic       clk_out,
  output logic       frame_out,
  output logic [7:0] data_out
);
  import tb_env_pkg::*;

  // training pattern P, bit t of the constant is bit time t
  localparam logic [15:0] TRAINING_PATTERN = 16'h530F;
  localparam int BLOCK_BYTES    = 16;
  localparam int BLOCK_INTERVAL = 2048;
  localparam int MAX_FRAME_BYTES = 1518;
  localparam realtime LANE_BASE_PS = 400.0;

  real     ppm;
  realtime bit_period;
  realtime lane_delay[10];
  int      jitter_ps;

  realtime anchor_time;
  longint  bit_index;
  realtime training_until;
  int      bytes_since_block;

  lvds_burst pending[$];
  bit      busy;
  bit      stop_request;
  bit      clock_stopped;
  realtime restart_training;

  // settings
  initial begin
    int      skew_ps;
    int      value;
    int      seed;
    real     training_us;

    ppm = 40.0;
    if ($value$plusargs("LVDS_PPM=%f", ppm)) ;
    bit_period = 1.0e6 / 600.0 / (1.0 + ppm * 1.0e-6);

    skew_ps = 300;
    if ($value$plusargs("LVDS_SKEW_PS=%d", skew_ps)) ;
    jitter_ps = 30;
    if ($value$plusargs("LVDS_JITTER_PS=%d", jitter_ps)) ;
    seed = 1;
    if ($value$plusargs("LVDS_SEED=%d", seed)) ;
    void'($urandom(seed));
    for (int lane = 0; lane < 9; lane++)
      lane_delay[lane] = real'(int'($urandom_range(0, 2 * skew_ps)) - skew_ps);
    lane_delay[9] = 0.0;
    for (int lane = 0; lane < 8; lane++)
      if ($value$plusargs($sformatf("LVDS_LANE%0d_DELAY_PS=%%d", lane), value))
        lane_delay[lane] = real'(value);
    if ($value$plusargs("LVDS_FRAME_DELAY_PS=%d", value)) lane_delay[8] = real'(value);

    training_us = 200.0;
    if ($value$plusargs("LVDS_TRAIN_US=%f", training_us)) ;
    restart_training = training_us * 1.0e6;
    note($sformatf("lvds_source: %0.1f ppm, bit %0.3f ps, lane delays %0.0f %0.0f %0.0f %0.0f %0.0f %0.0f %0.0f %0.0f frame %0.0f ps",
                   ppm, bit_period, lane_delay[0], lane_delay[1], lane_delay[2], lane_delay[3],
                   lane_delay[4], lane_delay[5], lane_delay[6], lane_delay[7], lane_delay[8]));
  end

  // queue and control
  task automatic send(lvds_burst burst);
    pending.push_back(burst);
  endtask

  task automatic send_frame(byte unsigned frame_bytes[$]);
    lvds_burst burst = new();
    burst.add_pulse(frame_bytes);
    pending.push_back(burst);
  endtask

  task automatic wait_idle();
    while (pending.size() != 0 || busy) #(100000);
  endtask

  task automatic stop_clock();
    stop_request = 1;
    wait (clock_stopped);
  endtask

  task automatic start_clock(realtime training_time);
    restart_training = training_time;
    stop_request = 0;
    wait (!clock_stopped);
  endtask

  // Training only for a while with the clock running, as when the host asks
  // the baseband device to retrain the link.
  task automatic retrain(realtime training_time);
    training_until = $realtime + training_time;
  endtask

  function automatic realtime byte_time(longint index);
    return anchor_time + real'(index) * bit_period;
  endfunction

  function automatic realtime next_byte_time();
    return byte_time(bit_index);
  endfunction

  // Lane changes wait in a time-ordered list, so a lane may lag the others by
  // more than a bit time. Each byte's changes are applied up to the earliest
  // time that a change of the next byte can have.
  realtime change_time[$];
  int      change_lane[$];
  logic    change_level[$];
  logic [9:0] scheduled_level;

  function automatic realtime earliest_offset();
    realtime lowest = lane_delay[0];
    for (int lane = 1; lane < 10; lane++)
      if (lane_delay[lane] < lowest) lowest = lane_delay[lane];
    return LANE_BASE_PS + lowest - real'(jitter_ps);
  endfunction

  task automatic apply_changes(realtime horizon);
    while (change_time.size() > 0 && change_time[0] < horizon) begin
      int   lane = change_lane.pop_front();
      logic level = change_level.pop_front();
      realtime when = change_time.pop_front();
      // A wait under half a picosecond rounds to #0, after which Verilator can hold
      // the edge until the next event, so such a change is applied at once.
      if (when - $realtime >= 0.5) #(when - $realtime);
      if (lane < 8) data_out[lane] = level;
      else if (lane == 8) frame_out = level;
      else clk_out = level;
    end
  endtask

  task automatic drive_byte(logic flag, logic [7:0] data);
    realtime nominal;
    logic [9:0] level;

    nominal = next_byte_time() + LANE_BASE_PS;
    level = {~bit_index[0], flag, data};
    bit_index++;

    for (int lane = 0; lane < 10; lane++) begin
      if (level[lane] !== scheduled_level[lane]) begin
        realtime when = nominal + lane_delay[lane]
                        + real'(int'($urandom_range(0, 2 * jitter_ps)) - jitter_ps);
        int position = change_time.size();
        while (position > 0 && change_time[position - 1] > when) position--;
        change_time.insert(position, when);
        change_lane.insert(position, lane);
        change_level.insert(position, level[lane]);
        scheduled_level[lane] = level[lane];
      end
    end

    apply_changes(next_byte_time() + earliest_offset());
    bytes_since_block++;
  endtask

  task automatic send_block();
    bytes_since_block = 0;
    for (int t = 0; t < BLOCK_BYTES; t++)
      drive_byte(TRAINING_PATTERN[t], {8{TRAINING_PATTERN[t]}});
  endtask

  task automatic send_burst(lvds_burst burst);
    int position = 0;
    realtime last_time;
    busy = 1;
    // Each pulse goes to the model after its own gap, because the card can
    // decide on a frame before the rest of the burst has been sent.
    foreach (burst.lengths[pulse]) begin
      byte unsigned pulse_bytes[$];
      int           pulse_length[$];
      for (int i = 0; i < burst.lengths[pulse]; i++) begin
        last_time = next_byte_time();
        drive_byte(1'b1, burst.bytes[position]);
        pulse_bytes.push_back(burst.bytes[position]);
        position++;
      end
      for (int i = 0; i < (burst.gap_bytes < 1 ? 1 : burst.gap_bytes); i++)
        drive_byte(1'b0, 8'h00);
      pulse_length.push_back(burst.lengths[pulse]);
      if (model != null && cycle_zero_known)
        model.ingress_frame(pulse_bytes, pulse_length, to_cycle(last_time), burst.lengths.size() == 1);
    end
    busy = 0;
  endtask

  // transmit loop
  initial begin
    clk_out = 0;
    frame_out = 0;
    data_out = '0;
    scheduled_level = '0;
    #1000;
    anchor_time = $realtime;
    bit_index = 0;
    training_until = anchor_time + restart_training;

    forever begin
      realtime next_time;

      if (stop_request) begin
        apply_changes(1.0e18);
        clk_out = 0;
        frame_out = 0;
        data_out = '0;
        scheduled_level = '0;
        clock_stopped = 1;
        wait (!stop_request);
        clock_stopped = 0;
        anchor_time = $realtime;
        bit_index = 0;
        training_until = anchor_time + restart_training;
      end

      next_time = next_byte_time();
      if (next_time < training_until || pending.size() == 0) begin
        send_block();
      end else if (pending[0].start_time > next_time) begin
        if (pending[0].start_time - next_time > real'(BLOCK_BYTES + 1) * bit_period)
          send_block();
        else
          drive_byte(1'b0, 8'h00);
      end else if (bytes_since_block >= BLOCK_INTERVAL ||
                   (pending[0].bytes.size() > MAX_FRAME_BYTES && bytes_since_block > BLOCK_BYTES &&
                    bytes_since_block + pending[0].bytes.size() > BLOCK_INTERVAL)) begin
        // A giant goes right after a block, so that the link still sees a
        // block within 4,096 byte times.
        send_block();
      end else begin
        send_burst(pending.pop_front());
      end
    end
  end

endmodule
