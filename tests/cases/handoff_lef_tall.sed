# Make the outline taller than the layout
s/\(SIZE [0-9.]* BY \)[0-9.]*/\1999.999/
