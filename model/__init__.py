# Quilt-ZROP reference model package
