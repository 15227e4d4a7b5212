# outlines of the partitions for the channel check's cases, at a tenth of their size
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO fib_bank
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 40 BY 20 ;
END fib_bank

MACRO fib_engine
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 16 BY 16 ;
END fib_engine

END LIBRARY
