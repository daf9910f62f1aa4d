--- a/rtl/hstx_pkg.sv
+++ b/rtl/hstx_pkg.sv
@@ -36,6 +36,7 @@
   localparam logic [3:0] PKT_COMMIT  = 4'd3;
   localparam logic [3:0] PKT_BURST   = 4'd4;
   localparam logic [3:0] PKT_CLEAR   = 4'd5;
+  localparam logic [3:0] PKT_PAD     = 4'd6;
 
   // FLAGS
   localparam int FLAG_OVERRUN   = 0;
--- a/rtl/hstx_in_parse.sv
+++ b/rtl/hstx_in_parse.sv
@@ -86,6 +86,7 @@
   logic type_commit;
   logic type_burst;
   logic type_clear;
+  logic type_pad;
   logic type_timed;
 
   assign type_carrier = (pkt_type == PKT_CARRIER);
@@ -93,6 +94,7 @@
   assign type_commit  = (pkt_type == PKT_COMMIT);
   assign type_burst   = (pkt_type == PKT_BURST);
   assign type_clear   = (pkt_type == PKT_CLEAR);
+  assign type_pad     = (pkt_type == PKT_PAD);
   assign type_timed   = type_carrier | type_user | type_commit | type_burst;
 
   // ACCEPTANCE
@@ -151,12 +153,14 @@
   assign commit_load   = hdr_take & type_commit & commit_ok;
   assign flag_clear    = (hdr_take & type_clear & clear_ok) ? head[3:0] : 4'd0;
 
+  // A pad packet fills a fabric transfer out to whole beats: it is skipped whole, as an unknown type is,
+  // but sets no flag.
   assign hdr_bad = (hdr_take & ((type_carrier & ~carrier_ok) |
                                 (type_user & ~user_ok) |
                                 (type_commit & ~commit_ok) |
                                 (type_clear & ~clear_ok) |
                                 (type_burst & ~stream_ok)))
-                 | (is_header & seq_valid & ~type_timed & ~type_clear);
+                 | (is_header & seq_valid & ~type_timed & ~type_clear & ~type_pad);
 
   // PAYLOAD WORDS
   logic in_descriptor;
