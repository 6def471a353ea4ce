# Drop the note that gives the sample of DRC windows
s/the deck ran on [0-9]* of the die.s [0-9]* windows/the deck ran on a sample of the die/
