VERSION 5.8 ;
DESIGN ecs_top ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 1 ;
    - g_partition ecs_partition + FIXED ( 100000 50000 ) FS ;
END COMPONENTS
END DESIGN
