diff --git a/signoff/lynden_tae.toml b/signoff/lynden_tae.toml
index 0de0eaf..7df20fd 100644
--- a/signoff/lynden_tae.toml
+++ b/signoff/lynden_tae.toml
@@ -101,7 +101,7 @@ reason = "status held in the core domain while its request toggle crosses; the r
 [[coverage.exclude]]
 module = "tae_alu"
 text = ["default: new_value = old_value;"]
-reason = "the ingress answers opcodes 10 to 15 with status 1, so only the ten defined opcodes reach a lane"
+reason = "the ingress answers opcodes 11 to 15 with status 1, so only the eleven defined opcodes reach a lane"
 
 [[coverage.exclude]]
 module = "tae_cache"
