/* Seed table listing */

#include "mfit_model.h"

#include <stdio.h>

int main(void)
{
    for (int i = 0; i < MFIT_TABLE_SIZE; i++)
        printf("%d\n", mfit_seed_entry(i));
    return 0;
}
