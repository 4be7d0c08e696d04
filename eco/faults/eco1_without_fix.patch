deliberate test bug: the ECO's RTL patch is left out, so the strict bench meets release 1.1's register port

--- a/flow/eco1.mk
+++ b/flow/eco1.mk
@@ -8,7 +8,7 @@
 
 ECO1_DIR := $(BUILD)/ofdr_top_eco1
 ECO1_SRC := $(ECO1_DIR)/src
-ECO1_PATCHES := eco/eco1_rtl.patch eco/eco1_tb.patch
+ECO1_PATCHES := eco/eco1_tb.patch
 ECO1_RTL_FILES = $(patsubst %,$(ECO1_SRC)/%,$(RTL_FILES))
 
 eco1-sources: $(ECO1_SRC)/patched
