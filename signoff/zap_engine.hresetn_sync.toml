# A0 AND B0
# A1 and B1 take hresetn without the synchronizer and time its release on hclk, so
# only A0 and B0 include this crossing.
[[crossing]]
scheme = "reset"
from = ["hresetn"]
to = ["u_reset_hclk.stage1", "u_reset_hclk.stage2"]
modes = ["func"]
reason = "hresetn asserts asynchronously and is released through the two-stage reset synchronizer of the hclk domain"
