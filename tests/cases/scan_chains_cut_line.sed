# Cut the fourth line of the order report short after its leaf
5s/ [-0-9.]* [-0-9.]*$//
