// H3 hash of a parent key into bank and home row.
module vds_hash (
  input  wire [32:0] key,
  output wire [1:0]  bank,
  output wire [8:0]  row
);

  // H3 matrix rows
  localparam [32:0] Q0  = 33'h17a946602;
  localparam [32:0] Q1  = 33'h1399dab3c;
  localparam [32:0] Q2  = 33'h06988f668;
  localparam [32:0] Q3  = 33'h18f76dc87;
  localparam [32:0] Q4  = 33'h1e82d2fef;
  localparam [32:0] Q5  = 33'h1eaeed19b;
  localparam [32:0] Q6  = 33'h146752b5c;
  localparam [32:0] Q7  = 33'h0a57b7700;
  localparam [32:0] Q8  = 33'h10c56a92d;
  localparam [32:0] Q9  = 33'h11251310b;
  localparam [32:0] Q10 = 33'h182fe3a4a;

  wire [10:0] hash;

  assign hash[0]  = ^(key & Q0);
  assign hash[1]  = ^(key & Q1);
  assign hash[2]  = ^(key & Q2);
  assign hash[3]  = ^(key & Q3);
  assign hash[4]  = ^(key & Q4);
  assign hash[5]  = ^(key & Q5);
  assign hash[6]  = ^(key & Q6);
  assign hash[7]  = ^(key & Q7);
  assign hash[8]  = ^(key & Q8);
  assign hash[9]  = ^(key & Q9);
  assign hash[10] = ^(key & Q10);

  assign bank = hash[1:0];
  assign row  = hash[10:2];

endmodule
