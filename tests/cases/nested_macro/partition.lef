VERSION 5.8 ;
MACRO ecs_partition
  CLASS BLOCK ;
  SIZE 130.086 BY 91.26 ;
END ecs_partition
END LIBRARY
