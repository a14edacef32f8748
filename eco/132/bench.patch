--- a/tests/gen_cases.py
+++ b/tests/gen_cases.py
@@ -61,7 +61,7 @@
 
 FULL = 0xFFFFFFFF
 ID_BASE = 0x52424600
-REVISION_VALUE = 0x00010301
+REVISION_VALUE = 0x00010302
 SAMPLE_LIMIT = 1900
 DELAY_ONE = 1 << 16
 DELAY_MAX = 40 << 16
