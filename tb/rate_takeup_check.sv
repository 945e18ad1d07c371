// Integrator take-up check

`timescale 1ns/1ps

module rate_takeup_check;
  import ppmrx_model_pkg::*;

  localparam logic [7:0] DOPPLER_LO = 8'h06;
  localparam logic [7:0] DOPPLER_HI = 8'h07;
  localparam logic [7:0] LOCK_STATUS = 8'h09;
  localparam logic [7:0] NCO_PHASE = 8'h0D;
  localparam realtime LANE_NOMINAL = 16.0;

  // Rates written while the pulses stand still, 2^-11 and then 2^-12 slot per
  // core cycle, and 0 again. Each is held long enough for the lanes to cross
  // the dead zone at the rate error and for the integrator to take it up. The
  // second is reached from above, so the integrator settles just above minus
  // the rate, where the lane rows carry into bit 23.
  localparam int RATES = 3;
  localparam logic [31:0] TAKE_UP_RATES [RATES] = '{32'h0020_0000, 32'h0010_0000, 32'h0000_0000};
  localparam realtime TAKE_UP_TIME = 45000.0;
  localparam realtime READ_GAP = 1200.0;

  // NCO_PHASE counts 2^-16 slot. The NCO moves the way of the rate error
  // until the lanes reach the end of the dead zone, at most half a slot. It
  // may then creep back by the integrator's last residue, far less than the
  // margin, and a read can come out 256 low while a carry waits.
  localparam int MARGIN = 8192;
  localparam int TRAVEL_LIMIT = 32768 + MARGIN;
  localparam int READ_STEP_LIMIT = 16384;

  // Hold one written rate and follow NCO_PHASE
  task automatic take_up(logic [31:0] rate, logic [31:0] old_rate);
    logic [15:0] previous;
    logic [15:0] value;
    int way = $signed(rate - old_rate) > 0 ? 1 : -1;
    int travel = 0;
    int furthest = 0;
    int least = 0;
    int reads = 0;
    realtime start;

    ppmrx_tb.read_register(NCO_PHASE, previous);
    ppmrx_tb.write_register(DOPPLER_LO, rate[15:0]);
    ppmrx_tb.write_register(DOPPLER_HI, rate[31:16]);
    start = $realtime;
    while ($realtime - start < TAKE_UP_TIME) begin
      #(READ_GAP);
      ppmrx_tb.read_register(NCO_PHASE, value);
      reads++;
      if ($signed(value - previous) > READ_STEP_LIMIT || $signed(value - previous) < -READ_STEP_LIMIT) begin
        ppmrx_tb.fail($sformatf("rate take-up: NCO_PHASE jumped from %04h to %04h at DOPPLER %08h", previous, value, rate));
        return;
      end
      travel += way * int'($signed(value - previous));
      previous = value;
      if (travel > furthest)
        furthest = travel;
      if (travel < least)
        least = travel;
    end
    ppmrx_tb.note($sformatf("rate take-up: DOPPLER %08h after %08h, NCO_PHASE went %0d the way of the change and %0d against it, ending at %0d, over %0d reads",
                            rate, old_rate, furthest, -least, travel, reads));
    if (furthest > TRAVEL_LIMIT)
      ppmrx_tb.fail($sformatf("rate take-up: NCO_PHASE moved %0d at DOPPLER %08h after %08h with the pulses still, more than the dead zone allows (%0d)",
                              furthest, rate, old_rate, TRAVEL_LIMIT));
    if (-least > MARGIN)
      ppmrx_tb.fail($sformatf("rate take-up: NCO_PHASE went %0d against the change at DOPPLER %08h after %08h with the pulses still, the limit is %0d",
                              -least, rate, old_rate, MARGIN));
  endtask

  // Write each rate in turn, from the rate that the test left
  // The testbench calls this with the register port free.
  task automatic take_up_rates();
    logic [15:0] low;
    logic [15:0] high;
    logic [15:0] status;
    logic [31:0] old_rate;

    for (int i = 0; i < LANES; i++)
      if (ppmrx_tb.transmitter[i].drift != 0.0 || ppmrx_tb.lane_period[i] != LANE_NOMINAL)
        ppmrx_tb.fail($sformatf("testbench plan: lane %0d pulses not still for the rate take-up", i));
    ppmrx_tb.read_register(DOPPLER_LO, low);
    ppmrx_tb.read_register(DOPPLER_HI, high);
    old_rate = {high, low};
    for (int k = 0; k < RATES; k++) begin
      take_up(TAKE_UP_RATES[k], old_rate);
      old_rate = TAKE_UP_RATES[k];
    end
    ppmrx_tb.read_register(LOCK_STATUS, status);
    if (status != 16'h0FAA)
      ppmrx_tb.fail($sformatf("LOCK_STATUS %04h after the rate take-up", status));
  endtask

endmodule
