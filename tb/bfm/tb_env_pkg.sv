// Testbench-wide handles, core-cycle time and pass/fail bookkeeping
`timescale 1ps/1ps
package tb_env_pkg;
  import ref_model_pkg::*;
  import uplink_model_pkg::*;

  localparam realtime CORE_PERIOD_PS = 1.0e6 / 93.75;

  ref_model    model;
  uplink_model receive_model;

  // core-cycle time
  realtime cycle_zero_time;
  bit      cycle_zero_known;

  function automatic real to_cycle(realtime t);
    return (t - cycle_zero_time) / CORE_PERIOD_PS;
  endfunction

  // own checks of the testbench and the tests
  int    check_errors;
  string first_error;

  function automatic void fail(string message);
    if (check_errors == 0) first_error = message;
    check_errors++;
    $display("[%0t] ERROR %s", $realtime, message);
    $fflush();
  endfunction

  function automatic void note(string message);
    $display("[%0t] %s", $realtime, message);
    $fflush();
  endfunction

  // one flag pulse or a burst of them, as the LVDS source sends it
  class lvds_burst;
    byte unsigned bytes[$];
    int           lengths[$];
    int           gap_bytes = 1;
    realtime      start_time = -1;

    function new();
    endfunction

    function void add_pulse(byte unsigned pulse[$]);
      foreach (pulse[i]) bytes.push_back(pulse[i]);
      lengths.push_back(pulse.size());
    endfunction
  endclass

  // One frame for a PHY to send on its receive pins. The line is the preamble,
  // the SFD and the frame, and the faults are placed by line byte.
  class rx_job;
    byte unsigned frame[$];
    int           preamble = 7;
    bit           sfd = 1;
    int           error_at = -1;
    int           stop_after = -1;
    realtime      stop_ps = 3.0e6;
    int           gap = 12;
    realtime      start_time = -1;
    int           false_carrier;
  endclass

  // one SPI transaction, queued for the host model
  typedef enum {SPI_WRITE, SPI_READ, SPI_WRITE_CUT} spi_operation_t;

  class spi_request;
    spi_operation_t operation;
    logic [15:0]    address;
    logic [31:0]    data[$];
    int             count;
    int             cut_bits;
    bit             done;
  endclass

  // one frame as the PHY saw it on TXD
  class egress_record;
    int           port;
    byte unsigned bytes[$];
    real          first_preamble_cycle;
    real          first_data_cycle;
    real          end_cycle;
    bit           tx_error;
  endclass

  // All egress frames in one flat log. Arrays of queues indexed by a
  // variable lose entries in this Verilator version, so none are used.
  egress_record egress_all[$];
  int           egress_per_port[8];

  function automatic int egress_count(int port);
    return egress_per_port[port];
  endfunction

  // the index-th frame of a port, null when there is none
  function automatic egress_record egress_at(int port, int index);
    int seen = 0;
    foreach (egress_all[i]) begin
      if (egress_all[i].port != port) continue;
      if (seen == index) return egress_all[i];
      seen++;
    end
    return null;
  endfunction

endpackage
