# Yardarm-DSB reference model
