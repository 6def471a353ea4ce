# Rename one model pin, which the abstract then lacks
s/pin("quad_valid")/pin("quad_valid_lost")/
