141808 1de41865bd8a3be5 08d2b10cc8cbe758 0d64dbb042062495
