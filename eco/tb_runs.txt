+test=workload
+test=forward
+test=squash
+test=filter
+test=wrap
+test=core_reset
+test=apb
+test=apb_core_reset
+test=apb_violation
+test=store_miss
+test=random +seed=2
+test=partial_off_all +seed=3
