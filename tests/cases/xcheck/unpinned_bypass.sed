# the test-mode bypass of both reset synchronizers without the reset pin
s/^\( *assign bypass *= *\)test_mode & ~reset_n;/\11'b0;/
