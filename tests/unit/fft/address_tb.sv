// Schedule dump of the IFFT address generator, every cycle of the 13 passes.
module address_tb;
  logic [3:0]       pass_index;
  logic [10:0]      count;
  logic [3:0][11:0] address;
  logic [3:0]       valid;

  dmt_fft_address dut (
    .pass_index (pass_index),
    .count      (count),
    .address    (address),
    .valid      (valid)
  );

  initial begin
    string path;
    int file;
    if (!$value$plusargs("out=%s", path)) begin
      $fatal(1, "no +out");
    end
    file = $fopen(path, "w");
    for (int pass = 0; pass < 13; pass++) begin
      for (int cycle = 0; cycle < (pass == 0 ? 2048 : 1024); cycle++) begin
        pass_index = 4'(pass);
        count = 11'(cycle);
        #1;
        $fdisplay(file, "%0d %0d %0d %0d %0d %0d %b", pass, cycle, address[0], address[1],
                  address[2], address[3], valid);
      end
    end
    $fclose(file);
    $finish;
  end

endmodule
