--- a/model/ecc_stream.py
+++ b/model/ecc_stream.py
@@ -66,13 +66,16 @@
         self.fail_address = 0
         self.fail_valid = False
         self.fail_uncorrectable = False
+        self.fail_overflow = False
 
     def report(self, address, uncorrectable):
         if uncorrectable:
             self.uncorrectable = min(self.uncorrectable + 1, COUNT_LIMIT)
         else:
             self.corrected = min(self.corrected + 1, COUNT_LIMIT)
-        if not self.fail_valid:
+        if self.fail_valid:
+            self.fail_overflow = True
+        else:
             self.fail_valid = True
             self.fail_address = address
             self.fail_uncorrectable = uncorrectable
@@ -87,7 +90,7 @@
         if index == FIRST_FAIL_ADDRESS:
             return self.fail_address
         if index == FIRST_FAIL_STATUS:
-            return int(self.fail_valid) | (int(self.fail_uncorrectable) << 1)
+            return int(self.fail_valid) | (int(self.fail_uncorrectable) << 1) | (int(self.fail_overflow) << 2)
         return 0
 
     def write(self, index, value):
@@ -101,6 +104,7 @@
             self.fail_address = 0
             self.fail_valid = False
             self.fail_uncorrectable = False
+            self.fail_overflow = False
 
 
 class Tile:
@@ -268,20 +272,55 @@
     expect(registers.read(CORRECTED_COUNT) == COUNT_LIMIT, "count did not saturate")
     registers.write(CORRECTED_COUNT, 0x1234)
     expect(registers.read(CORRECTED_COUNT) == 0, "write did not clear count")
-    expect(registers.read(FIRST_FAIL_STATUS) == 1, "first fail lost by count clear")
+    expect(registers.read(FIRST_FAIL_STATUS) == 5, "first fail or overflow lost by count clear")
     registers.write(FIRST_FAIL_STATUS, 0)
     expect(registers.read(FIRST_FAIL_ADDRESS) == 0 and registers.read(FIRST_FAIL_STATUS) == 0,
            "first fail not cleared")
     expect(registers.read(0x7F) == 0, "unused register not zero")
 
+    print("ecc_stream: later reports set the overflow and keep the first failure")
+    for first_kind, second_kind in ((False, False), (False, True), (True, False)):
+        registers = Registers()
+        registers.report(0x90, first_kind)
+        expect(registers.read(FIRST_FAIL_STATUS) == 1 | (first_kind << 1),
+               f"overflow set by the first report ({int(first_kind)})")
+        registers.report(0x91, second_kind)
+        expect(registers.read(FIRST_FAIL_STATUS) == 5 | (first_kind << 1),
+               f"overflow not set by report {int(second_kind)} after {int(first_kind)}")
+        expect(registers.read(FIRST_FAIL_ADDRESS) == 0x90, "second report moved the first address")
+    for index in (CONTROL, CORRECTED_COUNT, UNCORRECTABLE_COUNT):
+        registers.write(index, 1)
+    expect(registers.read(FIRST_FAIL_STATUS) == 7, "overflow cleared by a write to another register")
+    for index in (FIRST_FAIL_ADDRESS, FIRST_FAIL_STATUS):
+        registers.report(0x92, False)
+        registers.write(index, 0xFFFF)
+        expect(registers.read(FIRST_FAIL_STATUS) == 0, f"overflow not cleared by a write to register {index}")
+        registers.report(0x93, False)
+        expect(registers.read(FIRST_FAIL_STATUS) == 1, f"overflow back after the clear through register {index}")
+        registers.report(0x94, True)
+
+    print("ecc_stream: overflow with both counts saturated")
+    registers = Registers()
+    registers.corrected = COUNT_LIMIT
+    registers.uncorrectable = COUNT_LIMIT
+    registers.report(0xA0, True)
+    expect(registers.read(FIRST_FAIL_STATUS) == 3, "first report at saturation not captured alone")
+    registers.report(0xA1, False)
+    expect(registers.read(FIRST_FAIL_STATUS) == 7, "overflow not set with the counts saturated")
+    expect(registers.read(CORRECTED_COUNT) == COUNT_LIMIT and registers.read(UNCORRECTABLE_COUNT) == COUNT_LIMIT,
+           "saturated count moved")
+
     print("ecc_stream: reserved opcodes and reset")
     tile = Tile()
     tile.command(WRITE, 0x80, data)
     for opcode in (0x0, 0x3, 0x6, 0xF):
         expect(tile.command(opcode, 0x80, new) is None, f"reserved opcode {opcode} gave a beat")
     tile.command(CFG_WRITE, packet_address(CONTROL, 0))
+    tile.registers.report(0x80, False)
+    tile.registers.report(0x81, True)
     tile.reset()
     expect(tile.command(CFG_READ, packet_address(CONTROL)) == (1, 0), "reset did not restore CONTROL")
+    expect(tile.command(CFG_READ, packet_address(FIRST_FAIL_STATUS)) == (0, 0), "reset did not clear the overflow")
     expect(tile.command(READ, 0x80) == (data, 0), "reset changed the stack")
 
     print("ecc_stream: 20000 random commands on 4 bursts against a plain memory")
