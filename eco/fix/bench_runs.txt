+test=priority_core_reset
+test=priority_ring_reset
+test=overlap_reset_value
+test=overlap_equal_levels
+test=revision
