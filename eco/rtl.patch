--- a/rtl/ppc_core_regs.sv
+++ b/rtl/ppc_core_regs.sv
@@ -74,6 +74,7 @@
   logic [2:0]           counter_select;
   logic                 ctrl_write;
   logic                 table_write;
+  logic                 read_only;
   logic                 refused;
   logic [5:0]           table_address;
   logic [11:0]          transition_read;
@@ -129,7 +130,11 @@
 
   assign ctrl_write = access && hold_write && is_ctrl;
   assign table_write = access && hold_write && is_table && writable;
-  assign refused = !known || (hold_write && is_table && !writable);
+
+  // Writes that are refused: unmapped addresses, closed tables and, since release 1.1, read-only
+  // registers. Release 1.0 took a read-only write without an error.
+  assign read_only = is_status || is_counter;
+  assign refused = !known || (hold_write && is_table && !writable) || (hold_write && read_only);
 
   // Write permission. STATUS[4] stays low for seven cycles after a CTRL write because the partitions'
   // idle flags reach us through several register stages and would otherwise still show the old state.
