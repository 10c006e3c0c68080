// ADC frame driver

`timescale 1ns/1ps

module tcf_adc_driver #(
  parameter int MAX_FRAMES = 4096
) (
  input  logic         clk,
  output logic [319:0] adc_sample,
  output logic         adc_strobe
);

  logic [319:0] frames[MAX_FRAMES];
  int spacing[MAX_FRAMES];
  int frame_count;
  int next_frame;
  int play_until;
  int since_strobe;
  longint strobes;

  initial begin
    adc_sample = '0;
    adc_strobe = 1'b0;
    frame_count = 0;
    next_frame = 0;
    play_until = 0;
    since_strobe = 1000;
    strobes = 0;
    foreach (spacing[index])
      spacing[index] = 8;
  end

  // load the frames of a segment and stop
  task automatic load(input string path, input int count);
    if (count > MAX_FRAMES)
      $fatal(1, "adc: %0d frames do not fit", count);
    if (count > 0)
      $readmemh(path, frames, 0, count - 1);
    frame_count = count;
    next_frame = 0;
    play_until = 0;
    foreach (spacing[index])
      spacing[index] = 8;
  endtask

  // play frames up to, not including, last
  function automatic void play(input int last);
    play_until = (last > frame_count) ? frame_count : last;
  endfunction

  // stop after the frame now being issued
  function automatic void pause();
    play_until = next_frame;
  endfunction

  // wait until a frame has been strobed
  task automatic wait_frame(input int frame);
    while (next_frame <= frame && next_frame < play_until)
      @(posedge clk);
  endtask

  // strobe each frame after its spacing, and drive noise in between
  always @(posedge clk) begin
    if (next_frame < play_until && since_strobe >= spacing[next_frame] - 1) begin
      adc_strobe <= 1'b1;
      adc_sample <= frames[next_frame];
      next_frame <= next_frame + 1;
      since_strobe <= 0;
      strobes <= strobes + 1;
    end else begin
      adc_strobe <= 1'b0;
      adc_sample <= {10{$urandom()}};
      if (since_strobe < 1000)
        since_strobe <= since_strobe + 1;
    end
  end

endmodule
