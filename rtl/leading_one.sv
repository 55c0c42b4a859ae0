// Leading-one detector for the first 15 bits of an exponential-Golomb code.
module leading_one (
  input  logic [14:0] code,       // code[14] is the first bit
  output logic [14:0] select,     // select[k] is set for the detected k
  output logic [3:0]  k,
  output logic        zero        // no one in the 15 bits
);

  // A tree of small detectors after the heading-one detector of "Compression and Encryption of Videos Using Field
  // Programmable Gate Arrays (FPGA) Technique", section 3-3-2. The first two bits have their own detector because most
  // codes end there. With the first 14 bits all zero, k saturates at 14 and the 15th bit counts as the marker.

  logic [1:0] first_local;
  logic       first_any;
  logic [3:0] second_local;
  logic       second_any;
  logic [3:0] third_local;
  logic       third_any;
  logic [3:0] fourth_local;
  logic       fourth_any;

  // SMALL DETECTORS
  assign first_local[0] = code[14];
  assign first_local[1] = ~code[14] & code[13];
  assign first_any = code[14] | code[13];

  assign second_local[0] = code[12];
  assign second_local[1] = ~code[12] & code[11];
  assign second_local[2] = ~code[12] & ~code[11] & code[10];
  assign second_local[3] = ~code[12] & ~code[11] & ~code[10] & code[9];
  assign second_any = |code[12:9];

  assign third_local[0] = code[8];
  assign third_local[1] = ~code[8] & code[7];
  assign third_local[2] = ~code[8] & ~code[7] & code[6];
  assign third_local[3] = ~code[8] & ~code[7] & ~code[6] & code[5];
  assign third_any = |code[8:5];

  assign fourth_local[0] = code[4];
  assign fourth_local[1] = ~code[4] & code[3];
  assign fourth_local[2] = ~code[4] & ~code[3] & code[2];
  assign fourth_local[3] = ~code[4] & ~code[3] & ~code[2] & code[1];
  assign fourth_any = |code[4:1];

  // PRIORITY ACROSS GROUPS
  assign select[1:0] = first_local;
  assign select[5:2] = second_local & {4{~first_any}};
  assign select[9:6] = third_local & {4{~first_any & ~second_any}};
  assign select[13:10] = fourth_local & {4{~first_any & ~second_any & ~third_any}};
  assign select[14] = ~first_any & ~second_any & ~third_any & ~fourth_any;

  // BINARY K
  assign k[0] = select[1] | select[3] | select[5] | select[7] | select[9] | select[11] | select[13];
  assign k[1] = select[2] | select[3] | select[6] | select[7] | select[10] | select[11] | select[14];
  assign k[2] = select[4] | select[5] | select[6] | select[7] | select[12] | select[13] | select[14];
  assign k[3] = select[8] | select[9] | select[10] | select[11] | select[12] | select[13] | select[14];

  assign zero = select[14] & ~code[0];

endmodule
