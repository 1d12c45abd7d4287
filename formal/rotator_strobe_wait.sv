// the rotator whose strobe wait ignores the phase start gives the same outputs as the original,
// given what restart_width and gain_strobe_once prove of its inputs. every register of both copies is
// a miter output, so the trigger compares them all.
module rotator_strobe_wait (
  input wire clk,
  input wire rst_n,
  input wire restart,
  input wire gain_strobe
);

  wire trigger;
  wire nco_run;
  reg started = 1'b0;
  reg restart_before;
  reg restart_rose;
  reg strobed;

  rotator_miter miter (
    .in_clk(clk),
    .in_rst_n(rst_n),
    .in_restart(restart),
    .in_gain_strobe(gain_strobe),
    .gold_nco_run(nco_run),
    .trigger(trigger)
  );

  always @(posedge clk)
    started <= 1'b1;

  always @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      restart_before <= 1'b1;
      restart_rose <= 1'b0;
      strobed <= 1'b0;
    end else begin
      restart_before <= restart;
      restart_rose <= restart && !restart_before;
      strobed <= !restart && (strobed || gain_strobe);
    end

  always @* begin
    if (!started)
      assume (!rst_n);
    if (restart_rose)
      assume (restart);
    if (restart_before || strobed)
      assume (!gain_strobe);
    if (started) begin
      assert (!trigger);
      // the NCO runs only after a gain strobe since the last restart
      assert (!rst_n || !nco_run || strobed);
    end
  end

endmodule
